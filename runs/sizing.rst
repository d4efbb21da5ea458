Partition size and LANES
========================

The first synthesis of ``mbf_partition`` counted far more cells than the
plan's estimate of 16,000, so we counted it at every legal ``LANES`` value
and took the one nearest the estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 24

   * - ``LANES``
     - Flops
     - Logic cells
     - Area without SRAMs (um2)
   * - 7
     - 7,108
     - 30,709
     - 669,804
   * - 8
     - 7,207
     - 31,666
     - 684,461
   * - 9
     - 7,370
     - 33,663
     - 719,169
   * - 10
     - 7,493
     - 35,457
     - 745,669

Figures come from Yosys with the flow's ABC script on the RTL of commit
7b3b7a9, logic cells without buffers and ties. The flow's own first
synthesis of the same RTL at ``LANES = 8`` gave 37,406 cells and
622,874 um2 without buffers (``build/mbf_partition/reports/synth_stat*.txt``),
after its different mapping. ``LANES`` is set to 7, the smallest count.

Corrected planned size
----------------------

The partition comes out at about 31,000 logic cells and 7,100 flops
against 16,000 and 5,100 planned. The causes, in order of weight:

* The delay state is wider than the plan assumed. With 24 fraction bits
  (derived from the longest line in the specification) pointer, rate and
  rate change take 72 bits per element, and the window 72 more, so the
  32 elements hold 5,056 state bits before capture, hold and lanes.
* The kit has no flop with an enable, so every register that holds its
  value costs a 2:1 multiplexer: about 5,400 ``mux2`` cells.
* The kit has no full-adder cell, so each adder bit maps to several gates.

The corrected planned size of the partition is therefore 31,000 logic cells
and 7,100 flops, about 620,000 um2 of standard cells. The top's own logic
came out at about 7,300 to 8,200 cells and 1,496 flops, below its estimate
of 12,000. No function was added or removed to move either figure.
