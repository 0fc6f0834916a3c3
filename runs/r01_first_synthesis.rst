R01, R02, R04, R05 first synthesis and the choice of NUM_CORES
==============================================================

The plan sets NUM_CORES, the BDD cores per engine, to the value whose size is nearest 51,000 placed
instances, from one to four, and the RTL supports one and two. We synthesized the full design at
both values with the flow's synthesis (hierarchical, LVT then SLVT, ABC mapping at the slow
corner), first on the working trees of the first hour and then again at one commit.

=====  =============================  =========  ========  =========  ============  ============
run    RTL                            NUM_CORES  cells     flops      buffers and   cell area
                                                                      ties          (um2, with
                                                                                    macros)
=====  =============================  =========  ========  =========  ============  ============
R01    working tree after bd3b3bc     2          209,547   20,843     21,393        30,350
R02    working tree after 8096598     1          196,560   20,776     20,095        29,117
R05    f7eec49                        2          201,416   21,250     19,488        29,509
R04    f7eec49                        1          192,649   20,866     18,159        28,619
=====  =============================  =========  ========  =========  ============  ============

Cells include the eight macros. The first placement (R03, NUM_CORES 2, working tree of R01) held
209,020 placed instances: 198,763 cells, 3,038 tie cells, 7,211 taps and the eight macros.

Both values are about four times the plan, and one core per engine is the nearer, so the design
is built with NUM_CORES = 1 from commit 6e2b25f on. A second core adds about 8,800 cells (about 2,200
per engine), which is small against the whole.

Where the size goes, in the R01 synthesis:

==========================  ========  ==========================================================
unit                        cells     main content
==========================  ========  ==========================================================
ingress                     60,246    two column buffers (2 x 128 x 33 bits) with their update
                                      logic, row syndromes and marks, builder
veto_unit                   62,588    3,840 flag flops with their read and write ports
state_bank_port x 5         27,065    queues with merge on read
hardbit_bank_port x 3       16,931    queues with egress lookup
decode_engine x 4           30,850    eight BDD cores at NUM_CORES 2
rest                        11,867    egress, AHB slave, top
==========================  ========  ==========================================================

The storage that the plan fixes (column buffers, veto flags, queues) sets the size, not the cores.
The size check of sign-off (1.5 times the locked 102,000 cells) is therefore missed by about 26%, and
stays open in signoff/pending. Reducing it needs an architecture change (for example flag storage in
a macro, or one column buffer that the builder drains), which goes to the next review.
