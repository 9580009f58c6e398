Geometry shader output assembler
================================

The assembler collects the vertices that four shader clusters emit for geometry shader invocations and delivers them as triangles, in primitive order, to setup and stream-out.

.. toctree::
   :glob:
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   test_plan
   *
