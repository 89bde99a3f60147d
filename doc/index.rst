Media slice
===========

``media_top`` is the media side of a CXL persistent-memory module controller on
ASAP7 at 1.0625 GHz. It takes 64-byte reads and writes from the link, spreads
them over eight placed copies of the hardened partition ``media_slice``, and
each slice drives one media channel.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   constraints
   models
   design_review
   integration
