Graupel-PBC
===========

Graupel-PBC compresses the parameter buffer of a tile-based GPU. It writes,
for every screen tile, a coded list of patch references into L2. These notes
hold its specification, its ports and registers, its test access, the
result of the design review and the list of releases.

.. toctree::
   :maxdepth: 2

   spec
   interface
   tap
   integration
   design_review
   releases
