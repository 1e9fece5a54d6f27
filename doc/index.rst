tbd_integrator
==============

``tbd_integrator`` is the polar-grid track-before-detect integrator of a
marine radar processor, in IHP SG13G2 at 115 MHz. It updates the score map
one spoke at a time from the video stream and last scan's scores, and
streams out the new scores and the range-peak detections.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   constraints
   clocking
   floorplan
   design_review
