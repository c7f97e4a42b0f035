Flensburg-PCU
=============

Flensburg-PCU is the pattern compute unit of our dataflow training accelerator, hardened on ASAP7 at 850 MHz as a top
level with eight FIFO macros and eight identical lane tiles.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   integration
   design_review
