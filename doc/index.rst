GANYMEDE-ATU
============

.. toctree::
   :maxdepth: 1

   plan
   interface
   slice_pipeline
   budgets
   flat_timing
   bus_plan
   models
   design_review
   integration
