r27: the ECO top's power recorded with the partitions
=====================================================

r26 recorded the ECO top's figures from a build that held no sign-off run of the partition, so its power check counted the top's own cells alone (37.925 mW) and its ``levels`` check failed. A whole sign-off run of the partition followed in the same build, then sign-off's power and levels checks on the ECO configuration with ``--record``, which renews only those checks' figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dms_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 338 s
           note: each dms_partition counts with the 27.51 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=258

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r23)
     - ECO top (r27)
   * - strip power, workload, TT
     - 257.957 mW
     - 257.997 mW
   * - top's own power
     - 37.885 mW
     - 37.925 mW

The ECO adds 0.04 mW. The partition run of this build gave the same figures as r23 (27.509 mW, setup +27.5 ps), since its layout is release 1.2's.
