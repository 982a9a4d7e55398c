Bridport-DRB
============

Bridport-DRB is a deterministic DDR5 read-return buffer for ASAP7. It holds
every read return of four subchannels and releases each line a fixed, trained
number of core cycles after the scheduler accepted its read.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   gray_bus_table
