Global route of the first clock tree, stopped
=============================================

We ran global routing on the clock-tree database of commit 12ff330 (post-CTS
WNS -4.76 ns, TNS -460 ns, hold -0.215 ns) with layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, Metal2 to TopMetal1. The derated
resources were reported as below.

::

  Metal2     Vertical       673267        221839          67.05%
  Metal3     Horizontal    1028058        493761          51.97%
  Metal4     Vertical       680929        546377          19.76%
  Metal5     Horizontal    1143559        930117          18.66%
  TopMetal1    Vertical       247331        166145          32.82%

The first pass left overflow, and the router was still in its extra
iterations to remove it after more than 50 minutes ("GRT-0101 Running extra
iterations to remove overflow"). Its database was also older than the
pipelined RTL, so we stopped the run. No overflow figure, congestion map or
routed timing was obtained, and detailed routing was not started. Timing is
still far from met, so global routing waits for a placement near closure.
