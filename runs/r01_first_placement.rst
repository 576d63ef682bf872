r01: first placement of the full design
=======================================

The first run took the RTL at GROUPS = 32 through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching, design repair and
detailed placement (commit 9544dc3). Synthesis gave 41,779 cells and
6,509 um2 of cell area. The floorplan sized the core at 354.8 x 177.4 um for
52% utilization, counting each flop at its scan size.

.. image:: r01_place.png
   :width: 100%

Placed timing at SS, from the stage report::

   Design area 32759 um^2 52% utilization.
   tns max -2891.4
   wns max -111.9
   u_regs.read_result[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  858.16  970.10 -111.94 (VIOLATED)
   u_hit_queue.count[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  858.54  932.46  -73.93 (VIOLATED)

Every failing endpoint, grouped by start and end (worst slack in ps, count)::

   -111.9   30  u_regs.access_addr -> u_regs.read_result
    -73.9    3  hit_ready -> u_hit_queue.count
    -42.3    1  hit_ready -> u_hit_queue.reserved
    -41.3   15  hit_ready -> u_hit_queue.read_slot
    -38.6    1  hit_ready -> u_hit_queue.issue_ok
    -37.2   27  u_cand_queue.count_value -> u_regs.last_unit_count
    -29.7    4  u_regs.staging_data -> u_regs.result_source
    -25.2   30  u_cand_queue.count_value -> u_regs.unit_count
    -19.2   24  u_cand_queue.count_value -> u_regs.update_count
     -6.2    3  u_regs.access_addr -> u_regs.read_staging
     -3.9    1  u_hit_queue.hit_valid -> hit_valid

Diagnosis
---------

No path of the table pipeline, the window network, the candidate queue or
the extractor fails. All 139 failing endpoints are in the register file and
the hit queue, and they are logic depth, not placement. The register read
mux takes ``access_addr[0]`` through a fanout tree of about 100 loads
(about 330 ps) and then six levels of OA21 and OA22 gates. The 32-bit
saturating candidate counters and their compares are too deep for one
cycle. ``hit_ready`` arrives 480 ps into the cycle and still passes about
eight levels into the hit queue's count.

Fix
---

The next RTL change registers a decoded read select and pipelines the read
mux by a stage, splits the counter update over more stages, and lets
``hit_ready`` only select between values computed a cycle ahead.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - Cells at synthesis (GROUPS = 32)
     - 41,779
   * - Cells at synthesis (GROUPS = 16, synthesis only)
     - 30,290
   * - Core (um)
     - 354.8 x 177.4
   * - Utilization
     - 52%
   * - SLVT share after placement
     - 0.8%
   * - WNS / TNS at SS (ps)
     - -111.9 / -2,891.4

Not checked in this run: the clock tree, routing, and hold with a built
tree. The placed database was written by running the placement script by
hand on the global placement of the previous constraint revision, which
differed only in the scan port delays.
