r02: placement after the register and hit queue rework
======================================================

The RTL of commit 90d78ac registers the read selects of the register file,
splits the candidate counters over two cycles and takes ``hit_ready`` only
into flops and the output gate. The flow scripts are those committed in
df82012, with the 12 um table channels of the time. Global placement now
runs without timing weights, and the placement stage repairs setup after
design repair.

.. image:: r02_place.png
   :width: 100%

The stage report at SS::

   Design area 33034 um^2 52% utilization.
   tns max -27.7
   wns max -6.5
   worst slack min -16.1

Every failing endpoint, grouped by start and end (worst slack in ps,
count)::

   -6.5    5  u_regs.channel_index -> u_regs.read_staging
   -4.5    1  u_regs.staging_data -> u_regs.settled
   -1.7    1  u_regs.channel_index -> u_regs.read_result

The remaining misses are the register file's word muxes, whose sources sit
in every lane channel. They are a few picoseconds and are left to the
repair after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - WNS / TNS at SS (ps)
     - -111.9 / -2,891.4
     - -6.5 / -27.7
   * - Failing endpoints
     - 139
     - 7
   * - Global placement run time
     - about 19 min
     - 2.7 min
   * - Standard cells (no taps or fill)
     - 38,902
     - 38,675
   * - SLVT share
     - 0.8%
     - 1.4%
   * - Cell area with taps (um2)
     - 7,606
     - 7,881

The cell report (``make cell-report`` on this database) also counted the
instances that the kit update will ban: 7,301 of 38,675 (18.9%), all but
four of them INVx1_ASAP7_75t_R. Most are the output inverters of flops,
whose only output is QN. That is more than the 15% that the ECO may change,
so the first closure must bring the count down before the database is
frozen.
