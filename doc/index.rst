=================
LDS shared memory
=================

The 64 KB banked shared memory of one GPU compute unit, with cross-lane
permute, in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   models
   checks
