==============
Presteigne-SBE
==============

Presteigne-SBE is the length-binned segment multiply engine of the
recommendation inference accelerator, built in ASAP7 at 1.067 GHz as a top
level ``segment_engine`` around four placements of the hardened partition
``multiply_tile``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   rebudget
   releases
