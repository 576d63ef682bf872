r18: design rules repaired at every stage, banned cells left out (trial to global route)
========================================================================================

r18 takes the flow of the first closure through global route in a clean
build folder (``make groute``, flow files of commit 5103f40 apart from
synthesis, which still inferred memories). It judges four changes together
before any detailed route: the kit update's cells barred from synthesis and
every repair, the 2:1 die, ``repair_design`` with a 10% slew and capacitance
margin at placement, after the tree and twice at global route (the scan
enable released for it), and the timing repair margins.

Why trial g1 read worse after its repair
----------------------------------------

g1 (r17's record) ran ``repair_design`` ahead of the timing repair at global
route and still reported slews to 641 ps. On g1's own final database, with
the same global-route parasitics, a fresh ``repair_design`` found the nets
that remained::

   PIN _53095_/B net lane_rows[1711] driver _45259_/Y INVx1_ASAP7_75t_R loads 2
    Wire capacitance: 37.2-37.2
   [INFO RSZ-0034] Found 185 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 57 nets.
   (after) 0 violators

So repair and report used the same parasitics and corners. The nets broke
again after the first repair, in the setup and hold repair and the
incremental reroute that followed it, and nothing repaired them after that.
The worst were capture-register outputs behind ``INVx1`` on 75 um of wire.
The stage now repairs design rules again after timing repair, and the
drive-1 inverters are gone with the kit update's cells.

Hold margin at global route
---------------------------

With a 20 ps hold margin at global route the repair stalled::

   [INFO RSZ-0046] Found 10690 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -10.126 | -24.108 | u_stream_in.input_present[2]$_DFF_P_/D

The tree's repair had left most scan hops between 15 and 20 ps on placement
parasitics. At 12 ps (commit 5103f40) the stage found 171 endpoints and
added 220 buffers.

Figures
-------

=================================  ==================  ==================
Figure                             r15 (b0a07d2)       r18
=================================  ==================  ==================
Die                                359.154 x 181.710   361.800 x 180.900
Utilization at the floorplan       51.9%               52.0%
Slew nets at global route          249 (g1)            22
Slew, cap, fanout violators left   to 641 ps (g1)      none
Setup at global route (WNS)        0                   0 (worst +9.3 ps)
Hold at global route               +8.0 ps             +9.5 ps
Overflow                           0                   0
Design area at global route        not recorded        33,801 um2 (54%)
=================================  ==================  ==================

The clock tree on placement parasitics: insertion 366.5 ps at SS (the
macros of lanes 6 and 7, at the north end of a 160 um level-3 branch), skew
61.2, 67.8 and 77.4 ps at SS, TT and FF. r15's tree read 369.3 ps and
112.4 ps at SS on the same estimate and 324.5 ps and 81.9 ps once extracted.
r18 was not routed: the first closure run (r19) followed from a clean build
folder with the grid and synthesis fixes as well.
