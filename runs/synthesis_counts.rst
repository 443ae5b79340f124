Synthesis cell counts
=====================

The first synthesis of each level (Yosys through the flow, ASAP7 at the WC corner,
macros as black boxes, flip-flops before scan) gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Flip-flops
     - Clock gates
     - Cell area with macros (um2)
   * - ``dre_bank`` (``FILL_BUFFERS`` = 4)
     - 21,000
     - 27,851
     - 5,128
     - 8
     - 10,318
   * - ``dre_ring``
     - 19,000
     - 25,151
     - 5,511
     - 12
     - 4,374
   * - ``manta_dre``, own cells
     - 13,000
     - 9,604
     - 3,129
     -
     - 1,443

Every level but the top is above its estimate. The bank and ring partitions are
register-heavy (a sixth to a fifth of their cells are flip-flops), and ASAP7 has no
enable flip-flop, so each loaded register adds a multiplexer. The 512-bit fill-buffer
and line registers are clock-gated, which keeps those multiplexers out. The unique
total is 62,600 cells against 53,000, and the placed total about 146,000 against
116,000.

``FILL_BUFFERS`` was first set to 4, the lowest value that the throughput allows (design
review finding R8): 5 and 6 gave 23,745 and 27,523 cells in a generic synthesis of
the bank alone, further from the estimate. It is 6 since the rate mends, with the six
buffers sharing three 512-bit line stores, which keeps the bank's area (record
Sustained rate with producers ahead).

The bank's counts are within the sign-off size bar (1.5 times the planned cells of
the locked limits).
