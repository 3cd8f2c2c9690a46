Run 04: first pass of the clock tree and routing stages
=======================================================

The clock tree and routing scripts ran for the first time on the placed
database of run 02 (the RTL of commit ``9fa4e71``, before pipelining), with 4
threads, to show every stage running once. Setup was already 2.4 ns short,
so the timing figures describe the flow, not the design.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS, TNS (slow)
     - Hold (fast)
     - Other
   * - Placement (run 02)
     - 
     - -2.356, -1,006
     - -0.386
     - 98,502 instances
   * - Clock tree, before repair
     - 
     - -2.505, -1,198
     - -0.662
     - 
   * - Clock tree, after repair
     - 218 s
     - -1.895, -887
     - +0.031
     - 1,925 hold buffers, 3,620 clock buffers, 826 dummy loads
   * - Global route
     - 2 min
     - -2.562, -1,468
     - -0.270
     - 0 overflow on every layer, 8.30 m of wire
   * - Antenna repair
     - about 2 min
     - 
     - 
     - 161 violations to 0 (54 jumpers, 200 diodes), plus 860 diodes beside
       macro pins
   * - Detailed route
     - not finished
     - 
     - 
     - 26,818 violations after the first iteration (24 min), 20,741 at 40%
       of the second

The clock tree report (``flow/clock_report.tcl``) gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay (ns)
     - Skew (ns)
   * - ``core_clk`` (9,619 flops)
     - slow
     - 2.895 to 3.424
     - 0.529
   * - ``core_clk``
     - fast
     - 1.396 to 1.890
     - 0.494
   * - ``cfg_clk`` (1,626 flops)
     - slow
     - 1.855 to 2.102
     - 0.247
   * - ``cfg_clk``
     - fast
     - 0.874 to 0.999
     - 0.125

Every ``px_`` and ``disk_`` port register lies within 0.3 ns of the mean
arrival (worst -0.190 ns and +0.101 ns). The report fails on seven banks,
whose macro clock arrives 20 to 210 ps after the earliest of their read data
flops at the slow corner:

.. code-block:: text

   FAIL u_bank[2]...: clock at 3.235 ns, read data flops from 3.025 ns

Findings
--------

- The first detailed route iteration left 26,818 violations, mostly Metal2
  spacing (5,974) and shorts (4,840). It did not finish before the stop, so
  no GDS and no full sign-off run exist yet.
- The tree uses almost only ``sg13g2_buf_16`` and adds 826 dummy loads. The
  core tree's skew of 0.53 ns costs setup and hold, and the bank macros must
  hang one level higher so that their clock is not later than their read
  data flops.
- Hold repair after global route did not finish in 10 minutes and was taken
  out, so hold after routing is not repaired yet.
- The early structure check on this database listed two constant response
  bits and nine unread AXI bits. They are listed with reasons in the sign-off
  configuration, and the structure check then passes on the run 03 database.

Not run
-------

Detailed route to completion, fill, GDS, the full sign-off run, DRC, LVS,
IR drop and power. The pipelined RTL of run 03 has not been through the clock
tree yet.
