r05: the project's own checks, seen to fail
===========================================

Every check that the project writes was run once on a bad input, and each stopped with an error. The inputs were made in scratch folders under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - a constraint that names nothing, in every flow stage
     - the partition's SDC with one more line, ``set_input_delay -clock clk 100 [get_ports no_such_port]``, read through ``FLOW_SDC`` in a build folder of its own
     - ``[WARNING STA-0366] port 'no_such_port' not found.``, then make stopped and removed the stage's database
   * - ``check_macros`` (floorplan and place stages)
     - the placed partition with ``u_activation_buffer_1`` moved onto ``u_activation_buffer_0``
     - ``macros u_activation_buffer_1.u_macro and u_activation_buffer_0.u_macro overlap``
   * - ``check_supplies`` (power and place stages)
     - the placed partition with the power pin of one cell disconnected
     - ``unconnected supply pin _22702_/VDD`` and ``1 supply pins are not on a supply net``
   * - ``check_constraints`` (global and place stages)
     - the partition's floorplan read without its SDC
     - ``There are 4619 unclocked register/latch pins.``, and the check's verdict false
   * - ``scripts/check_floorplan.tcl``
     - the placed partition's DEF with ``u_skip_buffer_2`` mirrored (``N`` turned into ``FN``)
     - ``FAIL macro_orientation: 7 macros by rule, wrong: {u_skip_buffer_2.u_macro MY}`` and exit 1
   * - ``python3 model/dms_model.py check``, trimmed decoder
     - the stock program with dec1a's window one ring too small (4, 8)
     - 896 of 2,048 pixels differ from the full decoder, and exit 1

The floorplan check also failed for real once: on the globally placed DEF, before legalization, 185 cells sat inside the SRAMs' 1.08 um halos. CI therefore runs the partition's flow through detailed placement and checks that database.
