R06 CI flow stopped at the floorplan check
==========================================

The first full CI run on a clean clone of f7eec49 passed the model self-test, the case check, and
lock, design, bench and mutants of sign-off (26 of 30 and 19 of 20 mutants caught). Its flow lane
synthesized the design (R04) in 27.5 minutes and then stopped in the floorplan stage::

    [INFO FLW-0901] Cells 23166.4 um2 with 20597 flops as SDFHx1, macros 5617.9 um2, core for 52% is 55354.5 um2
    [INFO FLW-0903] Derived die 341.820 x 170.910 um, core 331.776 x 166.590 um at (4.968, 2.160), utilization 52.08%
    [INFO FLW-0932] Swapped 20597 flops for scan flops
    [ERROR FLW-0942] check_setup is not clean: Warning: There are 20612 unconstrained endpoints.

Diagnosis: the flow's SDC of that commit put a false path on ``scan_en`` and ``scan_mode``. After the
scan swap every SE pin is an endpoint whose only path comes from ``scan_en``, so the false path left
all 20,612 of them unconstrained, and our own check refused the floorplan, as it should.

Fix: commit 5bcd887 gives the scan enables a bound of one core period from the pin with the hold
check cut, so every SE pin is constrained, and caps fanout at 32 so that the resizer builds trees
for them. The CI run was started again on the commit that carries it.
