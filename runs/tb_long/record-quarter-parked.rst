========================================
Long Testbench Runs, a Quarter Parked
========================================

1 Run
=====

make tb-long ran both long cases on the Verilator harness of lockyer_top at
commit 0572a89, which includes the registered unit outputs of steer, park, the
match engine and the link and core units. tb_long_full_rate now sends 30% of
its second batch of messages with the header last, where it sent 25%, and
checks that at least a quarter of the packets committed in the measured
window were parked (check parked_share=0.25). The run at 9c08046 and 76dfba8
had parked 22.7% with the 25% setting. The reports are kept beside this record
(tb_long_full_rate.report and tb_long_single_packet.report).

Both cases pass. Every write, completion, acknowledgment and message done
matched the reference model, with no message checked loosely.

2 Figures
=========

The figures are given in the following table, with those of the run after
steer's header queue (commit 76dfba8) for comparison.

=============================== ====================== ====================== ======================
Figure                          tb_long_full_rate      tb_long_full_rate      tb_long_single_packet
                                at 76dfba8             at 0572a89             at 0572a89
=============================== ====================== ====================== ======================
packets parked in the window    686 of 3,016 (22.7%)   765 of 2,977 (25.7%)   0
port 0 rate, link words busy    3.051 Gb/s, 99.3%      3.013 Gb/s, 98.1%      2.914 Gb/s, 99.2%
port 1 rate, link words busy    3.052 Gb/s, 99.4%      3.011 Gb/s, 98.1%      2.918 Gb/s, 99.3%
core cycles with an arriving    67.7%                  66.9%                  69.2%
flit
host link words busy            89.3%                  90.4%                  98.9%
sender words waiting on credit  2,170 and 2,107        1,282 and 1,295        0 and 0
header latency, mean            924 ns                 1,001 ns               1,024 ns
header latency, maximum         1,277 ns               1,550 ns               1,464 ns
checks passed, failed           16,666, 0              16,433, 0              9,622, 0
simulated, wall                 2,969 us in 286 s      2,932 us in 306 s      991 us in 109 s
=============================== ====================== ====================== ======================

Lines from the full-rate report:

.. code-block:: text

   rate fab0       3.013 Gb/s payload, link 98.1% busy
   host link       90.4% of words busy, 90.0% of bytes in transactions
   core            66.9% of cycles carry an arriving flit, 765 of 2977 packets parked (25.7%)
   latency         max 1549.6 ns (id 112, header at 1651.170 us), mean 1001.4 ns over 200 headers

3 Result
========

Both ports carry 3.01 Gb/s of payload each with 25.7% of the packets parked,
and the host link carries the 253-byte single-packet case at 98.9% of its
words. The header latency stays within 2 us in both cases, but its maximum
grew by 273 ns at full rate and 292 ns in the single-packet case against the
runs at 76dfba8, which is about the pipelining added since then on the
header path. Each port's senders waited on credit for about 1,290 words
(0.5% of the run's words), and the ports' link use fell from 99.3% to 98.1%; the
case does not check credit stalls, so this is reported and not judged.

Not run: other seeds, and the longer soak that a release would need.
