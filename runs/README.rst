====
Runs
====

.. table:: Runs

   ======  ===============  ==============  ========  ========  ==========  ========  ===  ==========  ======
   run     state            stage reached   WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  core (um2)  cells
   ======  ===============  ==============  ========  ========  ==========  ========  ===  ==========  ======
   place1  RTL of 05:40     global place    -11.9     -23.3     n/a         n/a       n/a  17,170      42,500
   place2  RTL of 05:44     detail place    +8.6      0         -12.7       n/a       n/a  17,170      44,148
   route1  RTL of 06:33     sign-off        +26.9     0         +6.6        0         0    17,426      51,906
   route2  commit ad312f6   sign-off PASS   +21.1     0         +4.6        0         0    17,449      51,265
   ======  ===============  ==============  ========  ========  ==========  ========  ===  ==========  ======

WNS at placement is at SS with ideal clocks; after routing it is sign-off's
figure with extracted parasitics. Hold is the worst corner (FF). See
``route2.rst`` for the run that decided sign-off.
