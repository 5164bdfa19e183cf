===========================
Batam-PCS integration notes
===========================

``batam_pcs`` is one hard block per 200GBASE-R port, placed between the SerDes
gearbox and the RS(544,514) decoder. These notes give what the chip must
provide around it. The ports and registers are specified in *Batam-PCS
interface*.


Clocking
========

The gearbox and the decoder exchange data with the block without retiming, so
the chip's clock tree must deliver ``clk`` to their registers with the same
mean insertion delay as the block's own tree. The block's core insertion delay
is at most 350 ps with at most 80 ps of skew, and the measured figure is
reported with each routed database. The port budgets below count from
that mean arrival.

``axi_clk`` is ``clk`` divided by two inside the block and leaves on
``axi_clk_out``. The AXI4-Lite interconnect must be clocked from
``axi_clk_out`` or from a clock of the same phase. Each core reset can stretch
one low phase of ``axi_clk`` by one ``clk`` cycle, so the phase of ``axi_clk``
relative to any divider outside the block is not kept across a core reset.

In scan mode (``scan_mode`` and ``scan_en`` at 1) every register shifts on
``clk`` at 100 MHz through 16 chains on ``scan_in`` and ``scan_out``.


Resets
======

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized in
the block. ``clk`` must run during both.

1. At power-up assert both resets, ``rst_n`` first or together.
2. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` for at
   least 14 ``clk`` cycles after ``rst_n`` falls.
3. Release ``rst_n`` together with ``axi_rst_n`` or after it, so that the
   control registers hold their reset values before the core leaves reset.
   Later resets of one domain alone may end in any order. The block accepts
   nothing until both have ended.

In a four-state chip simulation ``rst_n`` must also be high on at least five
rising edges of ``clk`` before it is first asserted, so that the divider clear
is known.

Later, ``rst_n`` may be asserted alone for at least 4 ``clk`` cycles and
``axi_rst_n`` alone for at least 4 ``axi_clk`` cycles. ``axi_rst_n`` must also
reset the AXI master or interconnect, because the block owes no response for an
access that the AXI reset cuts off, including one accepted at the first
``axi_clk`` edge of the reset. An AXI reset alone also ends a training run and
returns every control register, AM_PERIOD included, to its reset value, so
software must program the block again.


Port budgets
============

The share of the period that the logic outside the block may use, counted from
the mean clock arrival:

==================================  ===========  =====  =========
interface                           clock        side   share
==================================  ===========  =====  =========
gearbox, ``gb_*``                   ``clk``      west   40%
codeword output, ``cw_*``           ``clk``      east   45%
decoder reports, ``dec_*``          ``clk``      east   45%
training, ``trn_*``                 ``clk``      north  50%
registers, ``s_axi_*``              ``axi_clk``  north  55%
``axi_clk_out``                                  north
clock, resets, scan                              south
==================================  ===========  =====  =========

Inputs are budgeted for a ``BUFx2_ASAP7_75t_L`` driver and outputs for a 4 fF
load.


Floorplan and power
===================

The block's outline is 161.568 x 125.28 um, a rectangle at 1.3:1 whose core of
157.248 x 120.96 um sits inside a 2.16 um margin. It is fixed from RTL freeze on.
Signals use M1 to M7, and the block's supply pins are on the strap layer above
M6. Its share of the static IR drop is 2% per rail at SS, 0.63 V and 100 C. The
chip's own drop at the block pins adds to it.

.. table:: Macro power used for the grid

   ======================  =====  ==========  ========
   macro                   count  per macro   total
   ======================  =====  ==========  ========
   ``fakeram7_128x64``     8      2.5 mW      20.0 mW
   ``fakeram7_256x32``     2      1.2 mW      2.4 mW
   ======================  =====  ==========  ========


Link partner, gearbox and decoder
=================================

The gearbox delivers the two PMA lanes with bit 0 earliest, with the
200GBASE-R alignment markers of IEEE 802.3, clause 119, at the period held in
AM_PERIOD (87,040 lane words by default). The skew between PCS lanes must stay
within 250 words (301 ns). During training the link partner sends the PRBS13
training frames given in *Batam-PCS specification*, section PRBS13 checkers.

The decoder accepts a word in every cycle with ``cw_valid`` high, without
backpressure, and sends one report per codeword pair, at most one in 40
cycles.

The link partner answers each coefficient request that it has accepted with
exactly one status naming the same lane and preset, within 2 x TRN_TIMEOUT
cycles of the acceptance or never. A copy of a status is not allowed. A request
can be withdrawn before ``trn_req_ready`` by a reset, by the clearing of
train_enable or by the timeout of its wait. It was never accepted, so it gets
no status. These rules let the sequencer tell a late status from the answer to
a new request (*Batam-PCS specification*, section Training sequencer).
