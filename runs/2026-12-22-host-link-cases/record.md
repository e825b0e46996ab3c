# Two short cases for the host link: board reset and XOFF through a host_rx reset

## Run

`make tb-short-listed TB_JOBS=3` on the RTL of 7803c39, with the testbench
of afb02a9 and 72e3bbe and the two cases of 4409095 as local changes, from a
build folder that already held the harness. The report's figure of the last
start under XOFF was added after that run and changes no check, so the two
cases, tb_short_backpressure and tb_short_forwarding ran again at 4409095
through the harness alone:

```
build/tb/obj/Vtb_harness --case tests/cases/tb_short_board_reset.txt --wall 240 --report build/final/board_reset.report
build/tb/obj/Vtb_harness --case tests/cases/tb_short_xoff_host_rx_reset.txt --wall 240 --report build/final/xoff_host_rx_reset.report
```

tb_short_xoff_host_rx_reset also ran from copies with seeds 11, 12 and 13.
Both cases ran on a scratch copy of the RTL, not committed, whose host_tx
sets its link half's core reset flip-flops asynchronously from the core
reset and holds new transactions for 24 host_tx cycles after XOFF falls.

## Result

tb-short-listed took 5 min 52 s including the self-test. 47 of 49 cases
passed, the two new cases failed as listed misses, and check_misses passed.
The self-test caught the stand-in's skip-xoff fault with the new check as
well (xoff-start). No earlier case was flagged by the start check.

tb_short_board_reset fails in 23 s (440.3 us simulated):

```
board reset     line 15: asserted at 123.807 us, released at 124.107 us, host link up at 144.377 us, both ports credited by 235.113 us
failure         435.123 us line 16: read of fab0.PACKETS_COMMITTED not answered within 200 us, sent at 235.130 us, host link up
failure         435.123 us line 17: read of IDENT not answered within 200 us, never sent, host link up
failure         435.123 us line 18: read of SCRATCH not answered within 200 us, never sent, host link up
failure         440.323 us context 0 holds 0 post credits at the end, expected 16 (grant at link up 0)
```

and the same post credit line for contexts 1 to 7, 11 checks passed and 11
failed. tb_short_xoff_host_rx_reset fails in 53 s (969.1 us simulated):

```
failure         138.810 us host: transaction started under XOFF, opcode 1 in host word 631 after the XOFF left the pins at 131.431 us, where at most 11 words may start one
failure         185.315 us host: transaction started under XOFF, opcode 1 in host word 590 after the XOFF left the pins at 178.422 us, where at most 11 words may start one
failure         232.801 us host: transaction started under XOFF, opcode 1 in host word 673 after the XOFF left the pins at 224.934 us, where at most 11 words may start one
failure         233.093 us host: more than 40 busy words after XOFF
failure         280.811 us host: transaction started under XOFF, opcode 1 in host word 717 after the XOFF left the pins at 272.427 us, where at most 11 words may start one
failure         281.080 us host: more than 40 busy words after XOFF
```

with 5,070 checks passed, HOST_LINK_RESTARTS 4 and a maximum skid of 61
busy words. Seeds 11, 12 and 13 flag all four rounds too, and the 40-word
check catches 1, 1 and 0 of them. On the scratch copy both cases pass, with
25 and 5,065 checks, the reads after the board reset answered 0.32 us and
twice 5.96 us after they left the host (register read data are spaced by
448 core cycles).

## Cause and fix

The host transmit gearing and host_tx's link half take the core reset
through two flip-flops of host_tx_clk that start set, because at power-up
host_tx_clk starts only after the core reset has ended. A board reset resets
the URC PLL, and the start-up sequence of the Clock and Reset Plan, section
3.2, holds the host transmit edge clock, and with it host_tx_clk, stopped
until after the core reset has ended. Those flip-flops therefore never see
the reset, and the link half keeps its state from before it. The scratch
copy that sets them from the core reset passes the case. The host sees training words and then idle words, but the
device answers no read and grants no post credit. The fix belongs in the
RTL and is not part of this change.

A host_rx reset releases back-pressure at once, while the link down reaches
host_tx's packer only through the core clock and the count of link changes.
For a few words the packer sees neither XOFF nor the link down and starts
the next waiting write, which the training words then cut. A host that
stops taking words 40 words after its XOFF, as section 6.4 of the
specification allows, would lose that start. The fix also belongs in the
RTL.

## Before and after

| Case | 7803c39 | Scratch copy of host_tx |
|---|---|---|
| tb_short_board_reset | fail, read of 0x5000 not answered in 200 us, 0 post credits | pass, read answered in 0.32 us |
| tb_short_xoff_host_rx_reset | fail, starts in words 590 to 717 after XOFF in 4 of 4 rounds | pass, no start under XOFF |
| tb_short_backpressure, start check | last start in word 9 of 11, pass | not run |
| tb_short_forwarding, start check | last start in word 4 of 11, pass | not run |

## Unchecked

The scratch copy only shows that the bench's side of each case can pass. Its
asynchronous set of the link half's flip-flops is not the fix the
specification's synchronous reset rule asks for, and it was not run through
the other cases. The board reset case has no traffic and no reset in
mid-transfer, so a board reset with packets on the ports is not covered.
The start check counts words from the first word after the XOFF word, so a
start a few picoseconds inside the skid with the clocks at their extreme
offsets is judged on the rounded word count. tb-coverage, tb-gate, tb-x and
the long cases were not run.

## After the fix at c2bdbd2

host_tx's link-half core reset flip-flops are set by the host transmit
gearing reset while host_tx_clk is stopped, and host receive gives host_tx a
stop level, XOFF or its link down, from one host_rx_clk register. Both cases
pass through the harness alone on that RTL, and are taken off the known
misses.

| Case | 7803c39 | c2bdbd2 |
|---|---|---|
| tb_short_board_reset | fail, read of 0x5000 not answered within 200 us, 0 post credits in every context | pass, 25 checks, 252.6 us simulated, 256 post credits granted, 1 host link restart |
| tb_short_xoff_host_rx_reset | fail, a write started in host word 590 to 717 after the XOFF in each of 4 rounds | pass, 5,065 checks, 0 starts under XOFF, last start in word 3 after an XOFF, 4 host link restarts |
