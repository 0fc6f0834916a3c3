R16 veto restructure on main's RTL, not merged
==============================================

The restructure of R12 (branch ``veto``, cd23a11) forked from 6694953. We merged it into main's RTL of
85bf19f (merge commit 3c115a3, branch ``veto2``). The five RTL files merged without conflicts, and the
resets of 6577931, the registered schedule strobes, the registered build limit and the K(1) rule are
all kept. The bench passed every run with latency 1544 and 64 bits per cycle, and the cases needed no
change. Both sides went through synthesis and placement with the same flow (global placement without
the timing-driven passes, then ``repair_design`` and detailed placement, on four threads), and the
timing was read at SS with placement parasitics and ideal clocks, as in R11.

==============================================  ===================  ===================
figure                                          main 85bf19f         merge 3c115a3
==============================================  ===================  ===================
post-synthesis WNS, failing endpoints           -1,009 ps, 6,580     -429 ps, 2,762
post-synthesis TNS                              -4,472 ns            -399 ns
synthesized cells                               191,378              211,801
derived die                                     339.66 x 169.83 um   349.92 x 174.96 um
global placement overflow at its end            11.3                 22.6
detailed placement WNS, TNS, endpoints          -2,749 ps,           -2,268 ps,
                                                -15,833 ns, 13,576   -8,955 ns, 16,119
==============================================  ===================  ===================

By endpoint group after detailed placement (worst slack in ps and failing endpoints):

=======================================  =================  =================
group                                    main               merge
=======================================  =================  =================
state and correction queues              -2,749 / 2,572     -2,268 / 2,525
veto flags, held decisions, reversal     -2,474 / 4,311     -1,359 / 4,812
ingress held-update port                 -1,097 / 93        -1,048 / 93
state bank merge of engine reads         -840 / 85          -797 / 85
hard-bit macro read-modify-write         -394 / 432         -501 / 459
state bank read address                  -572 / 75          -831 / 168
other state bank port registers          -833 / 230         -663 / 240
engines                                  -165 / 160         -256 / 317
ingress column buffers                   -324 / 5,430       -453 / 6,921
=======================================  =================  =================

The veto group gains 1,115 ps and the queues 481 ps. 2,543 more endpoints fail, most of them in
groups the restructure does not touch, which placed worse on the larger die. The worst path of the
merge starts at ``state_banks[4].port/forward_valid``, whose 64-bit forward select (the read-cycle
forwarding of the restructure) passes about 700 ps of buffer trees, and then runs through the
reversal undo into the correction queue entries of ``hardbit_banks[0]``.

The mutant check on the merge failed as in R12::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

The two new survivors are bit 1 of ``entry_k.set - build_set`` (state_bank_port.sv) and bit 4 of
``occupancy + j`` (update_queue.sv), both constant on every reachable state. The check's proofs run
under a CPU limit of 20 s and 77 s. With ``patience`` at 4, 8 and 16 those limits stayed the same and
every verdict in mutants.csv was identical, so patience does not reach the mutant proofs. For two of
main's survivors (the inverted clock of one veto flag gate, and the reset value of the snapshot
request synchronizer's second stage) the shorter proof reports a difference at an output, in frames 0
and 10 of its start from zeros. doc/testbench.rst explains why no bench input shows either, and a
test that reaches one is still open.

The design and the draw stay as they are, so the merge is not on main.
