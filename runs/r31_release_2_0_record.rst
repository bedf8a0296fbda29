r31: release 2.0, the recorded run
==================================

``make signoff SIGNOFF_FLAGS=--record`` of 5c71b47 in the working build, which the make run rebuilt from the source: both levels through the flow with their spare cells, a whole sign-off run of each with ``--record``, and the own checks. Both levels passed, and ``runs/signoff.csv`` now holds their figures. Release 1.3's rows of ``dms_top_framing`` were taken out of it, since main no longer builds that top; they stay at commit 9389de5.

.. code-block:: text

   SIGNOFF PASS dms_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dms_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run. ``dms_partition_signoff.txt`` and ``dms_top_signoff.txt`` hold every verdict line of both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r23, r26, r29)
     - 2.0 (r31)
   * - setup at SS, partition / top
     - +27.5 / +11.6 ps
     - +42.9 / +17.0 ps
   * - hold at FF, partition / top
     - +10.0 / +8.4 ps
     - +8.8 / +9.6 ps
   * - power on the workload bench, TT, partition / strip
     - 27.509 / 257.997 mW
     - 27.539 / 258.5 mW
   * - cell area, partition / top
     - 3,766.8 / 3,933.8 um2
     - 3,778.5 / 3,928.0 um2
   * - cells synthesized, partition / top
     - 20,468 / 13,082
     - 20,468 / 13,070

The partition's hold is 1.2 ps below release 1.3's, within the 5 ps that the release allows without a fix. The top's bench took 47 s of simulation in this run, over sign-off's aim of 40 s, as in release 1.3.
