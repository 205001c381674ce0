Umatilla-PPU
============

Umatilla-PPU is the page placement unit on the base die of a four-chiplet GPU, implemented on ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   models
   checks
