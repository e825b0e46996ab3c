# Five short cases for defects of af99a14

## Run

`make tb-short-listed TB_JOBS=3` at commit c0659ee (the RTL of af99a14 with
the testbench changes and the five new cases), from a build folder that
already held the harness.

The cases also ran through `tb/scripts/run_cases.sh` on harness builds of
later RTL commits with the same testbench files. The three host cases ran at
e11cd57 and f1b3453 (host queue with a released pointer, link state carried
into host_tx_clk as one count). tb_short_done_ports_down ran at 0efc214
(message-done keeper), and again at 0c2e339 merged with bed28c4, whose
done_within also fails a message done that came before both ports were down,
beside tb_short_port_disable_done_lost. The latency cases and tb_short_rate
ran at 524846d (steer's host engine with a request held ahead) merged with
dcef676.

A probe build, not committed, also made host_tx's session and host_session
public and printed them at each link check. The reports of af99a14 are kept
beside this record.

## Result

Every earlier case passes (37 of 37 with the model cases), the five new cases
fail, and check_misses passes with the five listed. The run took 6 min 51 s
including the self-test. The new cases took 16.5 to 30.7 s each with three in
parallel, the longest case of the suite (tb_short_host_link_bounce) 86.6 s.

```
failure         350.919 us message id 25 gen 0 ctx 5: completion reads complete with 12 packets, but 256 of its 3021 bytes never reached the host in a whole write (first at offset 0, packet 0)
failure         300.316 us message id 41 gen 0: its sender holds the message done, and no completion reached the host
failure         167.309 us parked (id 0 gen 0): no message done 40 us after both ports were up again at 127.307 us, with 5 of 5 packets acknowledged
failure         345.418 us expired (id 1 gen 0): no message done 40 us after both ports were up again at 305.416 us, with 2 of 3 packets acknowledged
failure         158.309 us line 25: 20 us after the host link came up at 138.241 us, the IDENT read is not answered, post credits below 16 (context:credits) 0:0 1:0 2:0 3:0 4:0 5:0 6:0 7:0
failure         169.109 us header latency 2174.097609 ns exceeds the budget
latency         max 2174.1 ns (id 157, header at 131.949 us), mean 1477.2 ns over 160 headers
```

## Cause and fix

A host_tx reset cuts the write on the wire and empties the host queue, while
steer has already counted those writes, and those completions, as sent. The
host drops the cut write at the training words, so a message completes
complete without one packet's bytes, or its completion never arrives
although the sender holds its message done. The new check kept=1 compares
every complete completion with the bytes of the writes the host kept whole.

A message done that steer pushes with no acknowledgment behind it, after a
replay or a timer expiry, is discarded when both ports are down. The sender
then holds every acknowledgment and never learns that the ID is free.

host_tx counts link downs once in core_clk and once in host_tx_clk from its
own synchronizer of host_up. A pulse of host_up shorter than a core cycle,
which a host_rx reset makes when it lands within a core cycle of the 16th
training word, can reach one count only. The case sets host_up through VPI
for the rest of a link clock cycle, twelve times from 11.2 ns down to 0.2 ns.
On af99a14 the fourth pulse leaves the counts one apart, and every later post
credit and read data transaction is dropped as stale. A probe build that made
host_tx's two counts public read them at each link check:

```
130.708 us link check: session 2 host_session 2
137.671314 us host_up pulse
138.308 us link check: session 0 host_session 3
```

Each of the first three pulses reached both synchronizers, so both counts
moved by two in each round. The fourth reached host_tx_clk's alone.

Steer's host engine takes 4 + B core cycles for a single-packet message of B
write beats, 5 cycles for a 4-byte message, or 15 M/s against the 17.14 M/s
that arrive, so the headers queue for the length of the burst.

## Before and after

The cases on the RTL of each commit are given in the following table.

| Case | af99a14 | e11cd57 | 0efc214 | 524846d |
|---|---|---|---|---|
| tb_short_host_tx_reset_kept | fail, 5 completions short of 256 bytes | pass, 702 checks, and at f1b3453 | not run | not run |
| tb_short_host_tx_reset_admitted | fail, 8 completions short, 1 completion missing | pass, 616 checks, and at f1b3453 | not run | not run |
| tb_short_host_up_pulse | fail, 9 of 12 link checks | pass, 12 of 12, and at f1b3453 | not run | not run |
| tb_short_done_ports_down | fail, 2 message dones missing | not run | pass, 29 checks, and at 0c2e339 | not run |
| tb_short_latency_single_packet | fail, max 2,174.1 ns, mean 1,477.2 ns | not run | not run | pass, max 855.7 ns, mean 821.1 ns |
| tb_short_latency_worst | pass, 1,557.4 ns | not run | not run | pass, 1,662.4 ns |

## Unchecked

The duplicate-completion check never fails on af99a14. It failed once with
`--inject completion-twice` on tb_short_host_tx_reset_kept (message id 0 gen
0: 2 completions reached the host). tb_short_host_up_pulse depends on the
names receive_host and host_up. Each case runs one seed. On 524846d the
directed worst case of the latency budget rose from 1,557.4 to 1,662.4 ns,
still within 2 us.
