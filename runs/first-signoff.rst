First whole sign-off
====================

The second trial layout (flow of commit 1f95a4b, RTL as of d46a10a, 74,360
cells after synthesis) was rebuilt to GDS with the tree's nets named apart
from its buffers, and the whole sign-off ran on it, both modes at every
corner, DRC and LVS included (``signoff run signoff/iecc.toml --out
build/signoff/whole1``, 55 minutes in all, DRC the last to finish).

.. code-block:: text

   PASS  lock, design, size, bench, coverage, placement, equiv, antenna,
         mutants, grid, gatesim, parasitics, corners, power, macros, ir, rtl,
         exceptions, constrained, clocks, sdc, routing, lvs, drc, goals
   FAIL  structure    constant_output: m_axi_arlen[2..7], m_axi_awlen[2..7]
                      unread_input: m_axi_rlast, s_axi_wlast
   FAIL  crossings    unlisted/func: 83 crossings with no [[crossing]] entry:
                      u_reg_port.addr[9] (reg_clk) to u_regs.access_addr[9] (clk), ...
                      scheme = "?"; from = ["u_regs.access"]; to = ["u_reg_port.u_busy_sync.meta"]
   FAIL  electrical   slew/func/ss_100C_1v60: 9 pins over; worst load_slew43513/A 2.103 ns
                      capacitance/func/ss_100C_1v60: load_slew43512/X 420.3 fF (at most 353.4)
   FAIL  slack        setup/func/ss_100C_1v60: -0.047 ns, scan_in[3] to
                      u_core_reset.meta$_DFF_PN0_/SCD; 6 of 66448 endpoints
   ERROR record       runs/signoff.csv has no row for iecc
   SIGNOFF FAIL iecc (not signed off): 25 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold at ss_100C_1v60, func
     - -0.047 ns, +0.328 ns
   * - setup and hold at ff_n40C_1v95, func
     - +1.402 ns, +0.048 ns
   * - port registers from the mean arrival, ss
     - 0.222 ns (at most 0.5)
   * - clock pin slew at tt
     - 134.7 ps (at most 150)
   * - power on the workload's full window, tt
     - 178.9 mW, of which 61.9 mW the SRAMs (an estimate, typical view only)
   * - static IR drop
     - 0.045 % on vccd1, 0.047 % on vssd1, fed at the met5 strap ends
   * - wire length, vias
     - 7.70 m, 1.19 million
   * - DRC, LVS
     - 0 markers of 236 rules; 633,431 instances and 121,480 nets matched

Causes and fixes
----------------

- The manager length bits 7 to 2 are constant because a manager burst covers
  at most one 64-byte piece, and the engine counts beats from the lengths it
  keeps, so it never reads ``s_axi_wlast`` or ``m_axi_rlast``. Both are
  listed under ``[[allow]]`` with these reasons, and the interface
  specification now states them.
- The register port's crossings are a handshake of single-bit levels into
  two-stage synchronizers and held data sampled on the synchronized
  request or acknowledge. They are listed as ``synchroniser`` and
  ``qualified`` entries. The search also showed that the core's busy level
  was decoded from its access state on its way to the synchronizer, so a
  glitch of the decode could be sampled. ``busy`` is now a flop of its own
  (review row D8).
- The only setup misses were scan inputs into the scan data pins of chain
  heads, in functional mode, through hold buffers that shift mode needs.
  The flops ignore those pins while ``scan_en`` is low, so setup from the
  scan inputs is no longer timed in functional mode; hold stays timed there
  and shift mode times both. The sign-off's equivalence check, with
  ``scan_en`` at 0, shows that no register takes its next state from them.
- The slew and capacitance misses lie on one repair chain
  (``load_slew43512``, ``load_slew43513``) whose net was routed round the
  clock root at the die's centre, 265 um apart in placement and about 2 mm
  of wire. The later layouts of the clock trunk records do not have it.
- ``record`` needs one run with ``--record``, whose figures later runs are
  held to. The next whole run makes it.

The project's own checks were not run on this layout.
