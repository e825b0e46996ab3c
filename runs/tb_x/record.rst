==============================
Four-State Run, First Record
==============================

make tb-x compiled the RTL of lockyer_top at commit 690ff03 with the project's
primitive models in Icarus and drove training on both fabric ports and the
host receive link from the board reset on. From 20 us to 150 us after the
reset, past the core's memory initialization and the first credits, it sampled
every clock output, the fabric and host transmit lanes and sram_we_n every
0.833 ns.

.. code-block:: text

   tb-x: 156000 samples, 0 with an unknown clock, link or write enable, 0 unknown host words
   tb-x: 156000 samples with an unknown SRAM address (not a control output)
   PASS tb_x

No control output was unknown. sram_addr was unknown throughout, because its
IOLOGIC register has no reset by design and keeps its value, which powers up
known in the device; the run reports it and does not fail on it. The run took
97 s.

The check was seen to fail on a stub top in place of lockyer_top: with its
SRAM address register left without a value (12,000 unknown samples, before
the address was taken out of the failing outputs) and, with the final check,
with sram_we_n left without a value (156,000 unknown samples, FAIL).

Second Record
=============

tb-x now fails on any unknown output, sram_addr included, and on any bit of
sram_dq that is unknown rather than floating. At commit b8ef608, before park's
reset on the address registers, it failed:

.. code-block:: text

   tb-x: 156000 samples, 0 with an unknown clock, link or write enable, 0 unknown host words
   tb-x: 156000 samples with an unknown SRAM address, 156000 with an unknown SRAM data bit
   FAIL tb_x

The unknown data bits follow from the address: the SRAM model reads its
array at an unknown address and drives unknown read data. At commit 4296576
the run passes in 3 min 31 s:

.. code-block:: text

   tb-x: 156000 samples, 0 with an unknown clock, link or write enable, 0 unknown host words
   tb-x: 0 samples with an unknown SRAM address, 0 with an unknown SRAM data bit
   PASS tb_x
