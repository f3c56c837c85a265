Salamanca-SGU
=============

Salamanca-SGU is the sparse tensor gather unit of the shader core, built in
ASAP7 for a 943 ps clock as one top level and four hardened slices.

.. toctree::
   :maxdepth: 2

   specification
   interface
   bus_plan
   integration
   model_checking
   design_review
