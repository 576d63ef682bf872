r05: placement with 17 um table channels
========================================

Commit 292283a widens the table channels to 17 um. Each channel keeps
14.84 um rows, and the row pieces at both ends of the table row, under
8 um wide, are dropped.

.. image:: r05_place.png
   :width: 100%

The capture and staging registers are back beside the macro pins. The
stage report at SS::

   Design area 32975 um^2 52% utilization.
   tns max -161.5
   wns max -29.9
   worst slack min -16.1

Every failing endpoint, grouped by start and end (worst slack in ps,
count)::

   -29.9    9  hit_ready -> u_hit_queue.hit_data
   -21.4    5  u_regs.channel_index -> u_regs.read_result
    -4.6    1  u_regs.update_count -> u_regs.flood_flag

Diagnosis
---------

The hit port's output register now loads by an enable that follows
``hit_ready``, so the late input fans out to 64 mux selects through a
buffer tree. That costs more than the clock gate did at placement, where
clocks are ideal, but it has no gating check against an early gate clock
after the tree. The register file's word muxes gather from every lane
channel, and with the channels wider the lanes spread further.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (12 um)
     - r04 (16 um)
     - r05 (17 um)
   * - WNS / TNS at SS (ps)
     - -6.5 / -27.7
     - -13.0 / -29.4
     - -29.9 / -161.5
   * - Utilization
     - 52%
     - 53%
     - 52%
   * - Standard cells
     - 38,675
     - \-
     - 38,684
   * - SLVT share
     - 1.4%
     - \-
     - 1.7%
   * - Instances banned by the kit update
     - 7,301
     - \-
     - 7,324

The early IR estimate (``make ir-early``) on this run's grid, with 82 mW
of macros and 24.9 mW of standard cells (vectorless, 20% toggle rate),
gave 6.49 mV (1.03%) on VDD and 7.49 mV (1.19%) on VSS at 0.63 V, against
2%. It rests on the typical-only macro views and the plan's macro powers,
so it is an estimate.

Both misses are within the 45 ps allowed at placement. The hit port path
is the one to watch after the tree.
