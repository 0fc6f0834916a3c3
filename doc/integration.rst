Integration notes
=================

The DSP top places the slice eight times. These notes give what the top needs to place, connect,
time and check it. The ports and registers themselves are in the interface document.

Status
------

The slice is not signed off. The views below come from the routed database of run R56 (RTL of
cc73710 on the outline fixed at the RTL freeze). It misses setup by 301 ps at SS and hold by 7 ps at
FF, and its routing still has 23 violations with six shorts to the rails, as the README and the
pending list give. The outline is fixed. The timing models will change as the slice closes. The
GDS of R56 has 12 V8 cuts outside their M9 strap east of the second state bank (V8.AUX.1). The flow
since 30aeae9 repairs the grid after pdngen (it removes four V8 arrays and lengthens 59 M8 straps
inside the slice), and its run R57 routed with no violation and has no cut outside its metals, with
routing and LVS passing in sign-off; the M9 supply pins below are unchanged by it, but the views have
not yet been written from R57.

Views
-----

``make views`` writes every view into ``build/views/`` from the flow's final database
(``flow/views.tcl``). ``make do-views`` writes them from the databases at hand, without rebuilding.

=============================  =============================================================
file                           contents
=============================  =============================================================
``lilyturf_fec.lef``           abstract: outline, pins, supply pins on M9, obstructions
``lilyturf_fec.gds``           layout (the macros have no layout of their own)
``lilyturf_fec.v``             routed netlist, without fill and taps
``lilyturf_fec.spef``          parasitics of the routed database
``lilyturf_fec_func.sdc``      constraints of mode func, plain SDC written by ``write_sdc``
``lilyturf_fec_shift.sdc``     constraints of mode shift, likewise
``lilyturf_fec_MODE_CORNER``   timing model for mode func or shift at corner slow (SS) or
``.lib``                       fast (FF), with a ``.checks`` file of its worst paths
=============================  =============================================================

Each timing model is written in an OpenROAD session of its own, with only its corner's libraries
loaded. With several corners in one session, the fast model would get the slow clock-to-output,
which hides hold misses at the top. The models are written with propagated clocks and no source
latency, so each arc holds the insertion delay from the clock port. They carry no on-chip variation
and assume no driving cell on the inputs, because the top applies its own derate to their arcs and
a driving cell on the clock port would enter every arc. ``scan_en`` and ``scan_mode`` are held at 0
in the func models and at 1 in the shift models.

Constraints
~~~~~~~~~~~

Each mode's SDC is written by ``write_sdc`` in an OpenROAD session of that mode
(``flow/handoff_sdc.tcl``), so it needs no environment variable and sources no file: clocks,
uncertainty, derates, driving cells, loads, case analysis of ``scan_en`` and ``scan_mode``, the
crossing bounds and the port budgets, every value a number in ps. The slice's own constraints count
each port budget from the mean clock arrival at its registers. In the hand-off files that arrival is
resolved to a number per clock, measured at each corner in a session of its own, and added where it
is harder at either corner: the slow corner's arrival to input maxima and output minima, the fast
corner's to input minima and output maxima. Every budget then counts from the clock at the slice's
clock port, and no constraint names a pin inside the slice.

Placement
---------

* The outline is 339.660 x 169.830 um, with the long side east-west, fixed at the RTL freeze.
  Demapper inputs are on the west edge, deframer outputs on the east edge, the AHB port, ``clk``,
  ``hclk`` and the resets on the north edge, and the scan ports on the south edge.
* Place the slice R0 or MX. Both keep the data flow from west to east. MX moves the AHB and clock pins
  to the south edge and the scan pins to the north.
* M7 tracks lie at x = 0.016 + 0.064 k um from the slice's west edge, and every fourth one
  (x = 0.208 + 0.256 j um) is reserved for the chip's nets over the slice. The abstract leaves those
  tracks open on M7 and blocks the rest of M7. Put the slice's west edge on a multiple of 0.256 um
  from the top's M7 track origin, so that the reserved tracks land on the top's own tracks.
* Every other layer from M1 to M9 is blocked over the whole slice. Signals inside the slice use M1 to
  M7.

Power
-----

* The supply pins are the M9 straps, 0.160 um wide over the core height: VSS centred at
  x = 4.176 + 5.12 k um and 5.968 + 2.56 k um, VDD at x = 6.736 + 5.12 k um and 4.944 + 2.56 k um,
  three of each net in every 5.12 um. The top's bumps or M9 grid must land on them. For a placement
  in MX the x positions stay the same.
* The slice draws 138.1 mW on the bench workload at TT (run R56, sign-off power check), of which the
  three hard-bit macros are given 4 mW each and the five state banks 2 mW each.
* The slice's share of the 2% static drop per rail is 1%, since the top's drop adds to it. Sign-off
  measured 0.67% on VDD and 0.76% on VSS in run R56, with ideal supplies on the M9 pins.
  Bumps that feed the straps at points add the drop along the straps to the slice's own.

Clocks and resets
-----------------

* ``clk`` (0.909 ns) and ``hclk`` (2.5 ns) are asynchronous. Every crossing inside the slice is
  synchronized, so the top needs no timing between them.
* The clock trees are built inside the slice from the ``clk`` and ``hclk`` pins. Their insertion
  delay is part of every arc of the timing models.
* ``rst_n`` must be held low for at least four ``clk`` cycles. It is asynchronous at its pin.
  ``hresetn`` is taken at rising ``hclk`` edges (interface document, Resets).

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``clk`` and chain 15
on ``hclk``. ``scan_en`` selects shift and ``scan_mode`` holds the test setting of the clock gates and
the core reset. The chains are made of ``SDFHx1`` cells, whose only output is ``QN``, so a bit is
inverted at every flop it passes, and a pattern reaches ``scan_out`` inverted once for each flop of
its chain. The shift clocks run at 100 MHz in mode shift.
