Sukkur-SSA
==========

Sukkur-SSA is an eight-lane SAS-4 wide-port speed adapter in ASAP7 with a
1.2 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   design_review
   clock_schedule
   clock_schedule_1300
   release
