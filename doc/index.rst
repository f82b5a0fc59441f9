GANYMEDE-ATU
============

.. toctree::
   :maxdepth: 1

   plan
   interface
   slice_pipeline
   budgets
   models
   design_review
   integration
