=======================================
Engineering Change 1: Patch Plan
=======================================

Engineering change 1 adds the ``configured`` bit of the specification,
section 11, to the release 1.2 block in the metal layers alone. The RTL form
of the change is ``rtl.patch`` in this folder. This plan gives the same
logic as rewired spare cells of the release 1.2 final database, which the
release flow rebuilds in ``build/chilkat_rtr/6_final.odb``.

``plan.py`` derives the plan from that database's netlist, DEF and spare
list (``make eco1-plan``) and writes it to ``patch.tcl``, which is
committed. The stage ``flow/eco1.tcl`` applies ``patch.tcl`` and fails when
a named spare is no longer free or a moved pin is not on the net that the
plan names, so a plan that no longer fits the database is never applied.


1 Logic
=======

The change needs one register for the bit, one register for each network
input, and the gates around them. The RTL patch and the cells are related
as in the next table.

===========================================  ==============================================================
RTL                                          Spare cells
===========================================  ==============================================================
``configured``, set by a CTRL write,         one flop. D = (reset released) and (``configured`` or
cleared by the core reset                    (configuration write enable and CTRL address)), made with a
                                             NAND2 and an AOI22 from the flop's QN
``router_ready <= configured``               one NOR2 on the router_ready register's D pin, from the
                                             inverted core reset and the flop's QN
``credit_sample[i]``, loaded with            for each input: a flop, an inverter on the link state
``phy_active[i] & configured``               machine sample's D net, a NOR2 with the configured bit, an
                                             inverter for the true output and a BUFx2 for the inverted one,
                                             and a BUFx2 behind the inverter where it has over four loads
input unit's credit logic reads              the credit logic's pins move from the link state machine
``credit_sample[i]``                         sample's buffer tree to the new flop's outputs
===========================================  ==============================================================

A gate on the existing sample, as the first form of the patch had it, was
tried on the clock tree database. The sample reaches the owed counts through
about ten levels of logic, and with the x1 and x2 spares driving a gate at
the loads the estimate missed setup by up to 555 ps. A new sample per input
starts a fresh cycle at the spare flop, and the owed paths keep their
release 1.2 depth after it.

The netlist names that the plan uses are found by function, not taken on
trust. ``plan.py`` evaluates every net whose support is the ten core
address registers and keeps the one that is 1 exactly for the CTRL word
(``_033347_``), and it takes the inverted core reset from the nets whose
function over the reset register and ``scan_mode`` is the asserted reset
(67 of them, the nearest to each gate). The configuration write enable is
the enable net of the configuration clock gate. Each pin on the buffer tree
of an input's sample moves when every register it reaches is that input's
``rx_credit`` or ``owed`` register, and stays when it reaches none. A pin
that reaches both stops the plan. A buffer whose loads all move is moved as
one pin.


2 Spare Cells
=============

The register bit and its gates take the spare group nearest the register
block. Each input's sample takes the group nearest the midpoint between the
link state machine's sample, which the sideband pins place on the south
edge, and the input's credit logic, so that the two sides of the new flop
share the distance. The table lists the cells, with their lower left
corners in um.

================  =====================  =========  ==============  ================================
Role              Spare cell             Cell       Place           Connections
================  =====================  =========  ==============  ================================
configured        ``spare_10_flop_0``    DFFHQNx1   30.73, 32.13    D ``eco1_configured_next``,
                                                                    QN ``eco1_configured_n``
CTRL write        ``spare_10_nand_0``    NAND2x1    30.51, 32.40    write enable, CTRL address
next state        ``spare_10_aoi_0``     AOI22x1    32.24, 32.40    QN, CTRL write, inverted reset
router ready      ``spare_2_nor_0``      NOR2x1     79.33, 8.37     inverted reset, QN
fan-out X         ``spare_10_buf_0``     BUFx2      33.10, 32.13    QN to the xp and xn samples
fan-out Y         ``spare_9_buf_0``      BUFx2      21.11, 32.13    QN to the yp and yn samples
fan-out Z         ``spare_16_buf_0``     BUFx2      33.10, 44.01    QN to the zp and zn samples
sample, xp (0)    ``spare_26_*``         group      54.70, 68.04    flop, two inverters, NOR2, BUFx2
sample, xn (1)    ``spare_34_*``         group      54.70, 79.92    the same
sample, yp (2)    ``spare_36_*``         group      78.73, 79.92    the same
sample, yn (3)    ``spare_29_*``         group      90.72, 68.04    the same
sample, zp (4)    ``spare_22_*``         group      102.71, 56.16   the same
sample, zn (5)    ``spare_12_*``         group      102.71, 32.13   the same
true loads, xp    ``spare_25_buf_0``     BUFx2      45.09, 68.04    true inverter to the loads
true loads, xn    ``spare_33_buf_0``     BUFx2      45.09, 79.92    the same
true loads, yn    ``spare_28_buf_0``     BUFx2      81.11, 68.04    the same
true loads, zp    ``spare_21_buf_0``     BUFx2      93.10, 56.16    the same
true loads, zn    ``spare_11_buf_0``     BUFx2      81.11, 32.13    the same
================  =====================  =========  ==============  ================================

Of each sample group the change uses ``flop_0``, ``inv_0`` (inverted
``phy_active``), ``nor_0`` (next state), ``inv_1`` (true output) and
``buf_0`` (inverted output). The true output of every input but yp has
six or eight loads, and an x1 inverter left 351 ps of slew on the yn
input's eight (320 ps allowed) in the first sign-off of run 20, so a BUFx2
of the next group drives them. That is 42 cells in all: 7 flops, 1 NAND2,
1 AOI22, 7 NOR2, 12 inverters and 14 BUFx2. The new flops are off the scan
chains like every spare. They cannot be stitched without new cells, and
each holds a state that is set again within a cycle of the function clock
(the samples) or by the first CTRL write (the bit).


3 Nets
======

The change cuts and joins the nets below, 90 in all, and every one of them
is routed again. Every other net keeps its wire.

==================================================  =====  ==================================================
Nets                                                Count  Change
==================================================  =====  ==================================================
``eco1_*``                                          42     new, between the spares and the moved pins
buffer tree nets of the six samples                 15     lose the credit logic's 57 pins, and keep the
                                                           link state machines' loads
sample D nets (``net18955``, ``net20257``,          6      gain the inverter of the new sample
``net18841``, ``net18839``, ``net18837``,
``net18947``)
``_033347_``, ``_067770_``, ``net15464``,           4      gain a spare input (CTRL address, write enable,
``net15457``                                               inverted reset twice)
``net15035``                                        1      loses the router_ready D pin
spare tie nets (``spare_*_low_*``)                  22     lose the inputs of the used spares
==================================================  =====  ==================================================

``patch.tcl`` lists each connection and each moved pin by cell, pin and net.


4 Estimated Timing
==================

The stage reports every path through a used spare before routing, with the
changed nets estimated from the incremental global route and every other
net as well. Run 21's figures (``reports/eco1_estimate_*.txt``) are below,
against release 1.2's sign-off WNS of +14.0 ps at SS and +5.2 ps at FF.

=====================================  ==============  ========================================================
Check                                  Worst slack     Path
=====================================  ==============  ========================================================
setup at SS, through the spares        +170.5 ps       ``phy_yp_active`` into the D pin of the yp sample flop
hold at FF, through the spares         +35.8 ps        into the D pin of the xn sample flop
=====================================  ==============  ========================================================

The routed and extracted figures are in the run record and the release
notes.
