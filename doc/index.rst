Electron/photon sorter
======================

The sorter ranks the 16 best isolated electron and photon candidates of a
40×32 tower map every 2 µs on an LFE5U-85F, and sends the raw maps of
accepted events over gigabit Ethernet. The specification and the interface
are binding on every unit. The other notes derive the sizes, plan the clocks,
pins and protocols and record how the design is checked.

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   budgets
   pins_clocks
   clock_reset
   protocols
   readout
   ethernet
   map_schedule
   errors
   design_review
   verification
   mutants
