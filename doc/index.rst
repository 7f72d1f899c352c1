=========
Karst-ROI
=========

Karst-ROI is the region-of-interest back-projection engine of the track-trigger
ASIC, a flat sky130hd block with eight SRAM macros running at 80.16 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
