Genoa-LRE
=========

Genoa-LRE registers each ophthalmoscope frame of the retinal OCT scanner to a
stored reference map of vessel landmarks and sends the affine fit to the scan
controller. It is one flat block of the scanner SoC on sky130hd, with an
80 MHz core clock (100 MHz in release 3.0), about 38,000 placed standard
cells and ten SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   ransac
   implementation
   integration
   verification
   design_review
