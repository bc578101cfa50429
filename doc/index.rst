SPU
===

The SPU is the science-processing partition of a space-telescope
data-handling chip. It accumulates stamps around science targets from four
CCD cameras, rejects cosmic rays and sends the stamps and guide windows as
space packets.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
