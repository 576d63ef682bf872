r16: clock balance by leaf, gates hung by their latest register
================================================================

r16 rebuilds the clock tree of r15's placed database (commit b0a07d2, by
``make``) with the stage script ``flow/lib/cts.tcl`` and a changed
``flow/amrum_spf/clock.tcl``, and runs global routing on the result. It is a
clock trial: r15 itself routes with the tree of commit b0a07d2, and no
detailed route has the r16 tree yet. Figures are from
``scripts/clock_report.tcl`` on each tree's database, one session a corner,
placement parasitics.

What r15's tree showed
----------------------

``scripts/clock_report.tcl`` on r15's ``5_cts.odb``::

   clock_report: clk_core at SS: 14325 sinks, insertion min 256.9 mean 309.3 max 369.3 ps, skew 112.4 ps
   clock_report: clk_core at TT: 14325 sinks, insertion min 200.2 mean 244.2 max 303.6 ps, skew 103.4 ps
   clock_report: clk_core at FF: 14325 sinks, insertion min 171.2 mean 211.3 max 277.5 ps, skew 106.2 ps

A probe that lists the mean register arrival of every clock net at SS gave
the causes:

- Early: the registers of ``u_window_and``'s gated tree from 256.9 ps (one
  register on a mid-level net of that tree) and 268 to 278 ps (its leaves).
  The balancing step padded a gate as a whole, by the mean of all its
  registers, so the spread inside a gate's own tree stayed.
- Late: one leaf of ``u_verify[1]``'s compare gate at 369.2 ps, 30 ps after
  the same gate's other leaves; the gate was hung by its mean latency, so
  its latest leaf ended above the limit.
- Late: the macros of lanes 0 and 1 at 355 ps. Their buffers stood at the
  nearest register, 45 um from the macro clock pin, with the pin's 25 fF at
  the end of that wire.

Changes
-------

1. Every net of a gate's own tree that drives registers is a balancing group
   of its own, as the free leaves already were; a register on a net that
   also drives tree buffers is a group alone, padded at its clock pin.
2. A gate hangs by the latency of its latest register, and the walk up the
   tree adds the wire to the gates at 0.6 ps/um to the buffer's 25 ps. The
   figure is measured on this placement: a gate buffer 83 um from its driver
   took 82 ps at SS, and a macro 158 um from its driver had 95 ps of wire. The
   walk never hangs a gate on the root buffer's net or the trunk.
3. A macro's buffer stands at the macro's clock pin.
4. A late group loses a delay cell only when the cell's measured delay, not
   its nominal stage, would leave it inside the tolerance; eight rounds in
   place of six.
5. The target is 320 ps in place of 300 ps: the groups that cannot be made
   earlier (the deepest gated trees and the north-row macros) reach 340 to
   346 ps, and at 300 ps the padded groups stood 40 ps below them at SS and
   50 ps at FF, where the long macro wires shrink less than the cells.

Trials on the same placement
----------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion max / skew (ps)
     - TT insertion max / skew (ps)
     - FF insertion max / skew (ps)
   * - r15 (commit b0a07d2)
     - 369.3 / 112.4
     - 303.6 / 103.4
     - 277.5 / 106.2
   * - changes 1 and 3, latest register, 25 ps buffer, target 300
     - 346.6 / 71.1
     - 290.2 / 77.7
     - 265.5 / 87.5
   * - as above, plus a repeater halfway to each macro, and gates free to hang on the trunk
     - 502.8 (trunk loaded by gate wires; stopped)
     - \-
     - \-
   * - no trunk hanging, 0.4 ps/um wire estimate, no macro repeater, target 300
     - 356.1 / 68.9
     - 298.0 / 77.4
     - 271.5 / 86.5
   * - 25 ps buffer, target 320
     - 371.5 / 63.7
     - 305.7 / 63.9
     - 273.6 / 71.5
   * - r16: changes 1 to 5 (0.6 ps/um, target 320)
     - 349.8 / 40.0
     - 293.8 / 52.9
     - 268.2 / 66.7

The macro repeater made the macros later (366.5 ps with the gates kept off
the trunk), since the wire from the level-3 buffer to the repeater took most
of the delay, and it was dropped. With a 25 ps gate buffer at 320 ps,
``u_verify[1]``'s compare gate hung too low and its leaf came at 371.5 ps.

r16's tree at SS, TT and FF::

   clock_report: clk_core at SS: 14325 sinks, insertion min 309.8 mean 330.1 max 349.8 ps, skew 40.0 ps
   clock_report: WARNING clk_core insertion 349.8 ps at SS exceeds the 340 ps guard band
   clock_report: clk_core at TT: 14325 sinks, insertion min 240.9 mean 257.7 max 293.8 ps, skew 52.9 ps
   clock_report: clk_core at FF: 14325 sinks, insertion min 201.5 mean 220.6 max 268.2 ps, skew 66.7 ps
   clk_core: 903 delay cells inserted, 6 removed again

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Setup WNS / TNS after the tree's repair, placement parasitics (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Setup at global route after its repair (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0 (the repair's own last line: -1.3 ps at 3 endpoints before the hold step)
   * - Hold at global route (ps)
     - +8.0
     - +0.8
   * - Overflow
     - 0
     - 0
   * - Cells
     - 40,903
     - 41,959
   * - Design area, macros included (um2)
     - 33,533
     - 33,621

The 903 delay cells cost 88 um2 and hold margin: the hold repair's own
figure was +8.15 ps, and the incremental reroute after it took the margin
to +0.8 ps.

Open
----

- Insertion at SS is 0.2 ps inside the 350 ps limit on placement parasitics,
  above the 340 ps guard band; routed wires may take it over. The latest
  groups are the north-row macros and gated leaves that no delay cell can
  make earlier. A trunk to the macro row, as the plan draws it, is the
  remedy that this run did not try.
- No detailed route has this tree yet. One was started by the stage script
  on this database beside the r17 ECO trial and r15's sign-off run; the
  kernel killed it for memory 30 minutes in (a detailed route of this design
  takes 24 to 28 GB, so only one runs at a time on this machine).
