Clifden-ZRB
===========

Clifden-ZRB is the framebuffer-fetch depth-stencil readback unit of a GPU render backend, built on ASAP7 from eight hardened slices and a top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partition
   integration
   ordering_model
   design_review
