Shymkent-VSD
============

Shymkent-VSD is the compressed vertex-attribute decoder of one shader core,
built as a flat ASAP7 block at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
