Decode latency from the pins
============================

The first top-level testbench runs on the complete RTL (commit 7636758) failed the latency
monitor on every run that decodes flat or uniform content:

.. code-block:: text

   BENCH FAIL decode latency 20 cycles above 12 (flat strip 0 block 3)
   BENCH FAIL decode latency 20 cycles above 12 (uniform strip 0 block 3)
   BENCH FAIL decode latency 16 cycles above 12 (odd_width strip 0 block 116)

The decoder's unit bench had measured 10 cycles, but from the beat entering the decoder, not from
the axi_ pins. The R channel then passed through a two-entry skid buffer that took a beat whenever
it had room. On flat content one beat feeds five and a half segments, so a beat waited up to ten
cycles inside the block before the aligner needed it, and the requirement counts from the pins.

Fix (commit f9bedc5): the R channel has one port register, and its ready flop is loaded from a
look-ahead request of the decoder (``rbeat_request``), which knows from the header table's
lengths when the aligner will need the next beat. The decoder keeps a three-entry segment plan
so that the request can be formed a cycle ahead from flops alone.

.. list-table::
   :header-rows: 1

   * - Content
     - Before
     - After, unit bench
     - After, testbench
   * - Flat
     - 20
     - 10
     - 11
   * - Uniform 23 to 32 bits
     - 20
     - 9 to 10
     - 11
   * - Raw
     - not reached
     - 6 to 7
     - 7

The unit bench counts edges after the accepting edge up to the last write; the testbench counts
from the accepting edge to the edge of the last write, one more. Throughput within a strip stayed
at 0.99 segments per cycle on the unit bench and 4.000 Gpixel/s on the testbench. The cost of the
single register shows only when the memory leaves gaps on content that needs beats back to back
(about 5% on random short segments at 10% rvalid gaps, unit bench). Not checked: the placed timing
of the round trip from the port register through the decoder to the ready flop, which the next
placement shows.
