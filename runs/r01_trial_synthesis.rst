=====================================
R01 Trial Synthesis and Local Depth
=====================================

The first synthesis of the full-size RTL (commit ``cddd5b5`` and the units
after it) was run at the slow corner with LVT and RVT cells and the approved
cell list, at four values of ``LOCAL_FIFO_DEPTH``. Every depth step costs
about 2,750 cells, since it adds four 134-bit flop FIFO entries and widens
their read multiplexers.

The table lists the synthesised cell counts.

=================  =================  =====================  ======
LOCAL_FIFO_DEPTH   synthesised cells  cells + macros (um2)   flops
=================  =================  =====================  ======
4                  82,834             13,627                 12,748
6                  88,645             14,390                 13,814
8                  94,490             15,126                 14,874
12                 104,787            16,481                 17,000
=================  =================  =====================  ======

No accepted depth comes near the planned 50,000 cells. Of the flops, 4,608
are the side arrays, 4,096 the injection and ejection FIFO data and 1,005 the
register block. The feedback multiplexers of enabled flops (about two cells
for each) and the QN-only scan flops (about 9,000 inverters) make up most of
the rest.

The local credit loop is 7 cycles for a packet that inherits its VC and 8 for
a single-flit packet that needs its own VC allocation. The bench passed every
run at depth 7 as well as at 8, but only 8 carries one flit per cycle for packets
of any length, so the depth is 8, the smallest that meets the rate.

Not checked here: a depth of 7 with a stream of single-flit packets that each
take a new VC, which the loop derivation puts at 7/8 of a flit per cycle.
