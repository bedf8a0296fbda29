r01: first synthesis and the lane count
=======================================

The plan sets ``LANE_COLUMNS`` after the first synthesis, to come nearest 26,000 cells per partition within the accepted range of 16 to 28 lanes. With 8 output-channel rows the lane count is a multiple of 8, so the range allows 2 or 3 columns (16 or 24 lanes).

The partition was synthesized at the slow corner, LVT only, with the project's don't-use list and registers kept by name.

.. list-table::
   :header-rows: 1

   * - LANE_COLUMNS
     - lanes
     - cells
     - flip-flops
     - clock gates
     - batch cycles (model)
   * - 3, first synthesis
     - 24
     - 21,645
     - 4,612
     - 24
     - 61,630
   * - 3, after splitting each lane's multiply
     - 24
     - 20,313
     - 4,612
     - 24
     - 61,630
   * - 2
     - 16
     - 14,983
     - 3,531
     - 20
     - 88,646

Three columns is nearest 26,000, and two would miss the 80,000-cycle batch goal, so ``LANE_COLUMNS`` stays at 3. The first synthesis estimated -79 ps, all of it on ``chain_out_data``: the estimate counted an ideal clock latency into the 700 ps output budget, although the pins are driven straight from the hop register. The synthesis script now sets zero latency, since the budgets count from the mean clock arrival, and the estimate became +15 ps. The top synthesizes to 12,979 cells of its own (6,323 flip-flops, 76 clock gates), against the plan's 14,000.

The two-column figure comes from a copy of the RTL with the package changed, synthesized by the same script in a scratch folder. The counts include buffers and inverters (3,921 and 3,102).
