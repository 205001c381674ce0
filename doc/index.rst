Umatilla-PPU
============

Umatilla-PPU is the page placement unit on the base die of a four-chiplet GPU, implemented on ASAP7. Release 3.0 closes it at a core clock of 1 GHz, releases 1.0 to 2.2 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   models
   checks
