=================================
R01: cell count against LANES
=================================

The first synthesis of the full RTL (commit 46c8923) was run at each lane count that the requirements allow, with the flow's synthesis script (``flow/synth.tcl``, flat, ABC with the slow Liberty at 8.51 ns) and assertions removed. Cells are counted as the script's report gives them, without buffers and ties.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Buffers
     - Area incl. macros (um2)
     - Offset passes
     - Search (cycles)
   * - 6
     - 59,455
     - 63,297
     - 2,434,540
     - 22
     - 33,173 (bench)
   * - 8
     - 64,843
     - 69,155
     - 2,568,918
     - 17
     - 25,673 (bench)
   * - 10
     - 71,216
     - 76,017
     - 2,719,963
     - 13
     - not run

Six lanes come nearest the planned 31,000 cells, so ``LANES`` is 6. The count is still about twice the plan's estimate: the first synthesis has 7,986 flip-flops against the plan's assumption of about 19 um2 a cell, and the ABC script in use inserts a buffer for almost every logic cell. The search at six lanes takes 33,173 cycles (282 us), inside the 58,750-cycle limit, and the longest pass 1,515 cycles against 1,520. Both figures are from the bench's workload run at LANES = 6.

Not done: the per-unit breakdown was taken from a separate flat synthesis of each unit with the stock ABC script, which gave 30,504 cells for the engine and 22,577 for the front end at eight lanes, so those two units hold most of the logic.
