Zizania-L2P
===========

Zizania-L2P is the logical-to-physical map journal and delta merger of an
enterprise SSD controller, implemented in ASAP7 at 900 MHz. It keeps recent
map updates in an on-chip journal of four banks, answers lookups from the
journal or from the DRAM map, and merges the updates back into DRAM.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   ordering_models
   design_review
   integration
