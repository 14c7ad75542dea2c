=====================
route2: sign-off pass
=====================

The current RTL (after the ingest took the configuration at the pin) was
synthesized, placed, clock-tree built and routed by ``make route`` and judged
by a whole ``signoff run`` with ``--record``.

::

   SIGNOFF PASS csi_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: route1 against route2

   ==========================  ==========  ==========
   figure                      route1      route2
   ==========================  ==========  ==========
   setup slack SS func         +26.9 ps    +21.1 ps
   hold slack FF               +6.6 ps     +4.6 ps
   clock skew                  30.6 ps     29.0 ps
   IR drop                     2.19%       2.30%
   placed cells                51,906      51,265
   ==========================  ==========  ==========

route1 failed only on the bench, gatesim, rtl and structure checks, because
its netlist predated the ingest fix; structure also needed the tied AXI
response bits and the unread address and data bits listed under
``[[allow]]``. route2 passed once the pending rows written before routing
were removed. IR drop includes 1.357 mW on each 256x32 and 1.184 mW on each
128x64 macro, the shortfall of their Liberty clock energy below 1.5 mW.
Not checked here: antenna rules (ASAP7 has none).
