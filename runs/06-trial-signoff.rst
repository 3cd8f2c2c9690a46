Run 06: trial sign-off and the repair stage on the routed design
================================================================

Tree C of run 05 (commit ``69afb73``) was routed by ``flow/route.tcl`` with 8
threads: global route with no overflow, antenna repair, and a detailed route
that reached 0 violations in its fifth pass (about 50 minutes, with a second
run beside it). The routed database was filled and streamed as it was and
given to the full sign-off run, so that every check ran once on a routed
full-size design:

.. code-block:: text

   signoff run signoff/bragg_locator.toml -D flow_build=build/bragg_locator_nr --out build/signoff/nr

What it found
-------------

The run ended in ``SIGNOFF FAIL`` after 2 hours 20 minutes, most of it the
kit's DRC deck. Every function, logic and layout check passed except four,
and ``record``. Equivalence,
the RTL match, crossings, gate-level simulation of all ten bench runs on both
netlists, routing (0 router violations), the grid, the static drop at the
assumed TopMetal2 feed points and LVS passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - Fail: setup -4.206 ns (333 endpoints), hold -0.212 ns at the fast corner
   * - ``electrical``
     - Fail: 72 pins over the slew limit and 11 over the capacitance limit at
       the slow corner
   * - ``antenna``
     - Fail: 22 nets, ratio up to 224 against 200
   * - ``clocks``
     - Fail: ``cfg_clk`` port skew 1.205 ns (40 port registers), one clock
       pin at 199 ps slew at the typical corner
   * - ``drc``
     - Pass, 3 of 3 items, after 8,414 s. Density was not checked
   * - ``goals``
     - Pass: worst frame 4,096 cycles, drop within 1.5%
   * - ``record``
     - Fail: no ``runs/signoff.csv`` existed yet, because this run was not
       recorded

The register slave's port registers
-----------------------------------

``port_skew`` failed on ``cfg_clk``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/cfg_clk: 1.2046 ns (at most 0.5),
     radii[0]$_SDFFE_PN0P_/CLK at 1.815, mean 3.02; 40 of 1634 port registers over

The tree builder hangs two branches on the ``cfg_clk`` pin's net, and the
root delay chain of tree C sat behind only one of them. The chain now starts
at the pin and takes both (commit ``90e40be``). After the tree the two
clocks' median arrivals then lie 3 ps apart.

Setup, hold and slew after routing
----------------------------------

Extraction read setup 3.1 ns worse than the tree stage's estimate:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.2056 ns (at least 0),
     u_bank[0].u_acc.s3_kind[1]$_SDFF_PN0_/Q to u_bank[6].u_acc.s3_from_h2$_SDFF_PN0_/D;
     333 of 24139 endpoints miss, by 108.5 ns in all

The failing nets join cells on both sides of the center pair
(``y`` of 688 um and 1,020 um at ``x`` of 1,394 um). The placement estimate
runs them straight across the macros, but Metal2 and Metal4 are blocked over
the macros, so the router takes them round the center pair, with up to
0.31 pF on single-strength drivers. The same nets give most of the slew and
capacitance misses of ``electrical``.

A repair stage on the routed database (``flow/route_repair.tcl``) was tried
on this design and on the trial routing of run 05's tree A:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Extracted parasitics, repair inside an incremental global route restored from the guides
     - Tree A: setup -4.492 to +0.008 ns and hold -0.236 to +0.050 ns, then the detailed route stopped with DRT-1010 on four port nets. Tree C: repair stopped with GRT-0703
   * - The same, setup repaired by sizing only
     - GRT-0703 again
   * - No incremental global route, port nets rerouted, fresh guides
     - Setup -3.144 to +0.022 ns and hold -0.224 to +0.051 ns before the reroute, then 239,483 router violations at 30% of the first pass. Stopped

DRT-1010 comes from the router's own wires on those port nets, which end in
a diagonal step onto the pin and cannot be read back. The stage was taken out
of the flow (commit ``805c489``). The repair must move ahead of the detailed
route, on the global routes, where the detours already show (-1.348 ns at
global route against -0.091 ns after the tree).

Not run
-------

Nothing was left out of the sign-off run, but the kit's density rules were
not checked (the command's own note). The project's own checks (scan shift,
clock report, TopMetal2) ran only on the design of run 07.

.. code-block:: text

   figures: bench_worst_frame_cycles=4096 synth_cells=70959 die_area_um2=4.7201e+06
   core_area_um2=4.6237e+06 cell_area_um2=1.653e+06 wire_length_um=6.2823e+06
   power_mw=138.17 setup_slack_ns=-4.2056 hold_slack_ns=-0.2118
   SIGNOFF FAIL bragg_locator (not signed off): 25 passed; failed: antenna, slack,
   clocks, electrical, record
