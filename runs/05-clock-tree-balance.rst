Run 05: clock tree balance on the pipelined design
==================================================

The clock tree stage (``flow/cts.tcl``) ran three times on the placed
database of run 03 (RTL of commit ``16f983d``), 8 threads, each time with one
more change to the tree. Figures are from the stage's own report after its
repair and legalization, with parasitics estimated from the placement. Setup
is at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Hold buffers
     - Free-running and gated flops, median arrival (ns)
   * - A: stock tree, macros hung by the new rule
     - -0.091, -0.227
     - -0.049
     - 37
     - 3.289 and 3.041
   * - B: A with the gated branches delayed
     - -0.079, -0.399
     - -0.057
     - 1,309
     - 3.149 and 3.060
   * - C: B with ``cfg_clk`` delayed at its root
     - +0.157, 0.000
     - -0.057
     - 563
     - as B

Tree A
------

The bank macros were first hung by walking up from the nearest read data
flop's leaf net. Each now sits on the first tree net whose buffer ends at
least 50 ps ahead of the earliest of its 32 read data flops, which run 04
failed by up to 210 ps:

.. code-block:: text

   u_bank\[3\].u_acc.u_sram.u_macro: clocked from clknet_7_84_0_core_clk_regs,
     target 3.127 ns, earliest of 32 read data flops 3.177 ns
   u_bank\[3\].u_acc.u_sram.u_macro: macro clock at 3.025 ns

Setup repair stopped at the enable of ``u_vote_gen.u_stage2_gate``, and
2,649 flops behind clock gates arrived 0.25 ns ahead of the 7,361
free-running ones. The hold repair gave up with 755 endpoints failing, because
their setup had no room.

Tree B
------

Gates whose flops arrive early by 80 ps or more got buffers ahead of their
clock pin: 28 of the 65 ``core_clk`` gates and 9 of the 260 ``cfg_clk`` gates.
The gated flops then arrived at 3.008 to 3.179 ns, inside the free-running
range. Hold repair now finished, but with 1,309 buffers, and the worst setup
path showed why:

.. code-block:: text

   Startpoint: u_vote_gen.stage1_slot_sector[0][1]$_SDFF_PN0_
   Endpoint: u_vote_gen.stage2_lane_dy[0][5]$_SDFF_PN0_
        1    0.004    0.066    0.658    7.360 v hold51332/X (sg13g2_dlygate4sd3_1)

The offset lookup also reads the offset table, whose ``cfg_clk`` flops were
clocked 1.1 ns ahead of the ``core_clk`` capture flops, so the hold buffers
on those paths sat in the setup path of the sector select.

Tree C
------

Buffers at the root of ``cfg_clk`` bring its median flop arrival to that of
``core_clk``. Twelve ``sg13g2_buf_8`` left it 37 ps behind. The offset paths
then needed no hold buffers, setup met with 0.157 ns to spare, and only 21
endpoints had less than the 0.3 ns that the 138 MHz ECO wants:

.. code-block:: text

   9 disk_ready -> disk_data
   4 u_core_reset.stage -> u_vote_gen.g_entry
   2 s_axi_awaddr -> u_regs.g_offset
   2 u_core_reset.stage -> u_vote_gen.vote_lane_row
   2 u_peak.held_valid -> u_peak.fifo
   1 u_peak.held_valid -> core_status
   1 u_xbar.head_owned -> u_xbar.spare

Tree C is the flow's tree from commit ``69afb73`` on. Because it closes
timing without a change to the vote generator's offset lookup, the RTL was
left as it is.

Not resolved here
-----------------

After legalization hold is -0.057 ns on paths into the crossbar's and the
peak stage's skid buffer spares: hold repair met 0.05 ns, and legalization
moved its buffers. The repair stage on the extracted routing
(``flow/route_repair.tcl``) handles these. Tree A was routed as a trial of
the later stages only.
