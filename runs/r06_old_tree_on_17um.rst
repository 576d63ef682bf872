r06: the first tree on the 17 um channels
=========================================

The clock tree of r03 ran again, unchanged, on the r05 placement (commit
292283a), to see whether the wider channels alone let global routing
converge.

The tree stage report at SS after repair::

   Design area 34288 um^2 54% utilization.
   tns max -8603.7
   wns max -163.7
   worst slack min -86.2
   u_hit_queue.hit_data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1046.01 1209.68 -163.67 (VIOLATED)

Hold repair again added 8,604 hold buffers. Global routing ran 33 of its
100 congestion iterations in about 25 minutes without clearing the
overflow and was stopped. A probe with three iterations and congestion
allowed reported::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1164155        160729           13.81%             6 /  0 / 190

The overflow now lies between lanes 6 and 7 and the fragment banks (x 275
to 300 um, y 50 to 100 um), where the verify engines, the hit queue and
their hold buffers meet, and no longer in the table channels.

Diagnosis
---------

The wider channels moved the congestion but did not remove it, because the
tree still left about 190 ps of skew, the chains still crossed gated
branches, and the hold buffers still filled the space around the macros.
The hit port's output registers hung on an early leaf, so the late
``hit_ready`` missed them by 164 ps.

Fix
---

The next run uses a balanced tree and chains re-stitched in clock-leaf
order after the tree (r07).
