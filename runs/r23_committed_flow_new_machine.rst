R23 the committed flow on a new machine
=======================================

R23 runs main as committed (flow of 4352132, RTL of 7f0ce0e) from synthesis through the placement
repair on a machine that had none of the earlier databases, with eight threads. It is the run that
the figures of the flow as committed now name, and its placement is the picture
``doc/img/placement_r23.png`` (``scripts/layout_boxes.py`` and ``scripts/layout_image.py`` on
``3_place.odb``, the colours of the README's picture).

Result
------

=============================  ======================  =====================================
figure                         R21, timing-driven GP   R23
=============================  ======================  =====================================
threads                        4                       8
WNS before the repair          -1,009.25 ps            -1,009.25 ps
WNS after the repair           -404 ps                 -403.66 ps
TNS after the repair           -1,513 ns               -1,512.9 ns
repair moves                   .                       6,113 resized (1,048 up, 5,065 Vt), 513
                                                       buffers inserted, 8 removed
=============================  ======================  =====================================

The same database before the repair at four and at eight threads, and the same result after it,
show that the stages repeat across thread counts here. Three other placement runs shared the
machine, so the stage times are not the flow's own: global placement took 58 minutes and the
repair 100.

The run was stopped after the placement repair, before the clock tree, to give the machine to R24.

Paths
-----

Before the repair the worst path (-1,009 ps) ran from ``veto/held_effective[0]`` through the V2
decision chain into a count flag. The chain's gates lie near x = 250 to 290 um, but one gate of the
accept signal sits 140 um west, among loads of the same signal near the state queues, and the path
goes there and back before it fans out to the flags:

.. code-block:: text

   veto/held_effective[0] (SDFHx1)                                  143.3 ps  @(260,101)
   veto/_076468_ (AND2x2)       12 loads at x = 144, 247 and 288    1071.4    @(284,104)
   veto/_076469_ (NAND2x1)                                          1176.4    @(144,95)
   veto/fanout_tree_7269116171 (BUFx6f)                             1339.9    @(246,98)
   veto/_076470_ (OA21x2)                                           1396.5    @(213,100)
   veto/load_slew118699 (BUFx24)                                    1664.2    @(221,153)
   veto/count[1258] D                                               1862.7    @(242,158)

After the repair (placement parasitics, worst slack in ps and failing endpoints) the groups stand
within 35 ps of each other, as in R21:

=======================================  =================
group                                    R23, repaired
=======================================  =================
veto held decisions and fits             -404 / 147
hard-bit macro address                   -403 / 24
veto flags (count, dirty, trusted)       -400 / 3,200
hard-bit cleared flags and counts        -393 / 48
state queue counts                       -390 / 40
ingress build word and pending update    -372 / 42
hard-bit macro data                      -371 / 384
=======================================  =================
