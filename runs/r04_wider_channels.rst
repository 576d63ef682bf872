r04: placement with 16 um table channels
========================================

Commit df82012 widened the table channels from 12 to 16 um and told
``cut_rows`` to drop row pieces narrower than 14 um, because such pieces
get no tap. The RTL also loads the hit port's output register by enable.

.. image:: r04_place.png
   :width: 100%

The stage report at SS::

   Design area 33257 um^2 53% utilization.
   tns max -29.4
   wns max -13.0
   worst slack min 0.1

The picture shows the fault: the channels are empty. Each channel's rows
are 16 um less two halos of 1.08 um, which is 13.84 um, so ``cut_rows``
dropped every one of them. The capture and staging registers then sit
below the row instead of beside the macro pins, which is not the
floorplan of the specification.

The next run widens the channels to 17 um, which leaves 14.84 um rows in
each channel and still drops the pieces at both ends of the row, which are
under 8 um wide.
