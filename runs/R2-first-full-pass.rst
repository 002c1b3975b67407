First full pass (R2)
====================

.. image:: R2_route.png
   :width: 600

R2 took the frozen RTL from synthesis to a routed database and GDS with ``make finish LANES=1`` at 8 threads, in a clean build folder, and then ran the whole ``signoff run signoff/leman_fpu.toml`` on the result.

Placement and clock tree
------------------------

Placement ended at +43.9 ps setup at SS with 40,536 cells and 57.8% utilization. The clock-tree stage now buffers ``scan_en`` with ``repair_design`` before its timing repair, and with the trunk rule of the second attempt (below) it ended at +24.7 ps setup at SS and +21.6 ps and +9.0 ps hold at SS and FF (R1 had +12.3, +8.3 and +1.9). Hold repair added 5,717 buffers at this stage. Most of them sit on the fill and dispatch port registers, whose inputs have a minimum delay of 0 ps against the mean clock arrival, and on short scan paths. Utilization rose from 57.8% to 63.1%, with 47,237 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - clock tree (``reports/6_cts_clock.txt``)
     - SS
     - FF
   * - clk_core flops: insertion mean
     - 295.2 ps
     - 178.6 ps
   * - clk_core flops: min to max
     - 52.1 ps
     - 45.1 ps
   * - macro clock pins ahead of their driving flops
     - 56 to 71 ps
     - 42 to 53 ps

First routing attempt
---------------------

The first attempt repaired setup and hold on global routes (−68.6 ps setup at SS before, −4.6 ps after) and then stalled in detailed routing::

    [INFO DRT-0199]   Number of violations = 20932.     (iteration 0, 20 min)
    [INFO DRT-0199]   Number of violations = 4762.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 216.       (iteration 5)
    [INFO DRT-0199]   Number of violations = 213.       (iteration 6)
    Viol/Layer          M2     M3     M4     M5     M6
    Rect Only           39      0     54     93      3

Every Rect Only marker was on a clock net (``clknet_2_2__leaf_clk_core_regs`` alone had 30). The trunk rule doubled width and spacing, and ASAP7's width tables allow only 1x and 5x wires on M2 to M5, so a double-width wire can't be drawn legally there. The run was stopped. The trunk rule now doubles only the spacing.

M2 held 5,737 of the 20,932 markers of iteration 0 (eolKeepOut) and most of its shorts, at 51% global-route usage. The routing stage now reserves 0.45 of M2 for global routing, against 0.25 on the other layers.

Second routing attempt
----------------------

With double spacing only and M2 at 0.45, global route needed no extra iterations beyond the usual and ended with no overflow. Repair on the global routes took setup at SS from −68.3 ps to +0.9 ps and inserted 932 hold buffers, but the legalization that followed moved cells by up to 7.6 um (3% more wire length), and global route again gave −44.5 ps setup at SS and −25.8 ps hold at FF. Detailed routing then converged in seven iterations and 71 minutes::

    iteration   0      1      2      3    4    5    6
    markers     15730  2991   2496   64   7    7    0
    minutes     16     22     18     9    1    0    5

Routed and extracted (``reports/7_route_corners.txt``)::

    SS  setup  worst   -101.9 ps  total    -7078.9 ps
    SS  hold   worst     -1.3 ps  total       -1.3 ps
    FF  setup  worst     63.6 ps  total        0.0 ps
    FF  hold   worst    -22.6 ps  total     -745.5 ps

Of the setup total, −6,146 ps are the 256 read-out data registers, all on one path shape: ``rdout_ready`` (640 ps input budget) through two gates into a BUFx24 that drives 52 hold-select loads spread along the south edge, and then an AOI21x1 that drives 11 fF of wire at 164 ps. The global-route estimate had this net at a few picoseconds of slack, so the difference is in the detailed wire and its extraction. The next largest groups are the write-pending bits (−26.2 ps, TNS −972 ps), the writeback merge registers (−26.4 ps) and the lane's E0 (−16.9 ps).

Finish
------

The first finish attempt was killed by the kernel at 45 GB while it extracted parasitics after running the router's checker in the same session, with another routing run alongside. The finish stage now reuses the routing stage's SPEF, since fill adds no wires. It placed 45,691 fill and decap cells. The checker then reported 758 markers (299 of them Lef58EolKeepOut on M2, 129 on M3), almost all between signal wires that the router had left clean, so most of them are likely the checker's tile-edge markers. The sign-off routing check judges them on its own.

After fill the design has 48,242 cells without taps and fill (26 SLVT), 6,480.6 um2 of cell area and 63.6% utilization.

Sign-off
--------

``signoff run signoff/leman_fpu.toml --record`` ran on the finished database and GDS (flow at 2989ea5, RTL of the freeze at 323635e) and took 18 minutes::

    SIGNOFF FAIL leman_fpu (not signed off): 19 passed; failed: rtl, structure, grid, ir, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage had not run on this database. Everything on the function side passed on the final netlist: the 12 bench runs, gate simulation of all 12 on both netlists, coverage (100% of lines, 99.6% of branches), mutants (29 of 30, 18 of 20 in control logic), equivalence with the synthesized netlist, crossings, constraints and exceptions. Placement, routing (0 violations, 0 opens, 0 shorts) and the macro checks passed as well. The finish stage's 758 checker markers were all tile-edge markers, since sign-off's own routing check found none.

Worst setup and hold per mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode, corner
     - setup, hold (ps)
     - worst paths
   * - func SS
     - −81.5, −1.3
     - setup: ``rdout_ready`` to ``u_rdout_buffer.rdout_data[219]`` (203 endpoints, −4.27 ns in all); hold: ``u_bank_arbiter.bank_read_enable[4]`` to a read-out row scan input
   * - func TT
     - +29.5, −14.1
     - hold: ``u_writeback.gen_merge[5].data_low[15]`` to the scan input of ``gen_merge[4].data_low[15]`` (18 endpoints)
   * - func FF
     - +84.9, −22.6
     - hold: the same scan path (133 endpoints, −0.755 ns in all)
   * - shift SS
     - +966, −1.3
     - setup: ``u_apb.response[4]`` to ``u_apb.apb_prdata[0]``; hold as in func
   * - shift TT
     - +1,034, −14.1
     - hold as in func
   * - shift FF
     - +1,071, −22.6
     - hold as in func

The failing classes, largest first, with the tool's lines:

- Setup at SS, ``fail setup/func/SS: -0.081521 ns (at least 0), rdout_ready to u_rdout_buffer.rdout_data[219]$_DFFE_PN_/D; 203 of 11568 endpoints miss``. The read-out hold select and the write-pending, writeback and E0 paths of the routing stage's report, which no repair has yet seen with routed wires.
- Hold at TT and FF in both modes, ``fail hold/func/FF: -0.022584 ns ... 133 of 11561 endpoints miss, by 0.7551 ns in all``, on scan-in pins between neighbouring merge registers.
- VSS grid, ``fail connected/VSS: 2000 pins and shapes are cut off``, with the same break in LVS (``VSS (port VSS on M9 at 2.480 48.870 um does not reach _10_/VSS)``) and IR drop (``VSS is not in one piece``). The cut-off shapes include the M2 rail segments beside the macro row and the leftmost cells of many rows. VDD passes, so the VSS side of the grid script's connections is the suspect. It has not been found yet.
- Slew and load, ``fail slew/func/SS: 116 pins over; worst place2741/A 0.6874 ns (at most 0.32)`` and one load of 46.35 fF against 46.08 fF, on the tree under ``u_writeback.write_high[2]``, whose scan flop has a x1 output. No slew repair runs after routing.
- Clock slew at TT, ``fail slew/func/TT: 96.978 ps (at most 60) ... 35 of 5170 pins over``, at writeback merge registers that hang straight on their ICGx1.
- IR drop on VDD, ``fail drop/VDD: 3.871 % (at most 3), 27.1 mV at gen_bank[5].u_bank.u_macro``, with the grid fed only from its M9 block pins.
- DRC, ``fail rule/M6.W.2: 35 of 'Max. vertical width of M6 : 640nm' at (33.97, 4.48) ...``, a row of markers over the macro row at the M6 pitch of the grid.
- ``fail port_buffers: 18 ports meet logic with no buffer or pad between``, because the flow buffers no ports.
- ``fail registers: 518 of 5186 registers' next states differ from the RTL``, all in the writeback merge registers and bank write enables. Equivalence with the synthesized netlist and gate simulation pass, so the difference lies between the RTL as sign-off reads it and synthesis. Not analysed yet.
- ``fail unread_input: 9 unread inputs not listed`` (bit 0 of three register fields, the reserved bits and ``apb_penable``). They are now listed with their reasons, and ``--only structure`` passes (7 of 7).

Power from sign-off's own workload run: 78.73 mW at TT on ``test=workload``, of which 69.95 mW are the macros and 8.78 mW the standard cells (clock 2.20, sequential 2.51, combinational 4.06 mW). That workload includes the fills and read-outs around the measured window, so it is lower than the steady-state figure below. The macro timing views are typical only, so every path that touches a register-file macro is an estimate.

Project checks
--------------

On the routed database, ``make metrics`` gave 55.9% utilization at the floorplan, 63.6% now, 0.1% SLVT (26 cells), 53.7 ps of clock skew over the clk_core flops (plan 30 ps) and 215.6 ps mean insertion at SS. Sign-off's port-skew check puts the mean arrival at the port registers at 298 ps at SS, so the script's insertion figure is not taken as met until the two are reconciled. The macros are clocked 60.3 to 74.3 ps ahead of their driving flops, against the plan's 50 ± 6 ps. The scan shift simulation (8 chains, 5,170 flops, 790 shifts, no mismatch) and the four-state reset check (2,579 core and 303 APB cycles with no unknown control output) passed on this build's placed database.

Power and IR drop
-----------------

``tests/power/run_power.py`` ran the testbench's workload, idle and partial-load runs on the final netlist of R2 and read their activity with the routed database and its extracted parasitics at TT (standard cells only, the macros at 4 mW each outside the ratios)::

    full load      17.622 mW in standard cells
    idle            2.586 mW in standard cells
    partial load   11.222 mW in standard cells
    idle/full     14.7% (limit 15%) PASS
    partial/full  63.7% (limit 60%) FAIL
    upper/full    62.0% (recorded, no limit)
    alternate/full 65.9% (recorded, no limit)

The clock-tree estimate of the same build had given 14.9% and 63.6%, so routing moved the ratios by less than the run-to-run spread. The static drop from sign-off is 3.87% on VDD (27.1 mV at bank 5, limit 3%), and VSS was not computed because its grid is broken.

ECO round
---------

The ECO stage ran three times on a copy of the signed-off database after the sign-off run. It now repairs slew and load before timing, and it counts slew and load misses as a reason to run. The first attempt ran before the slew repair was added. In the second and third, the repair found 69 slew and 1 load violation, added 58 buffers, resized 83 cells and inserted 383 hold buffers. Each attempt then stopped in detailed routing::

    [ERROR DRT-1231] Pin u_collector.gen_half\[0\].word\[20\]$_DFF_P_/SE does not have access point

The second attempt rerouted the nets of every cell within 1 um of a changed cell (11,165 nets), and the third padded the new cells by a site on each side. The pin still had no access point, so neither old wires nor a new neighbour's abutment is the cause. The pin's scan-enable branch is one that the slew repair rebuffers, and the flop's access points in the original route are the next thing to read. The stage keeps the plain reroute of the changed cells' nets, and it has no result on R2.

Not run
-------

The ECO stage had not run on the database that was signed off. The scan shift and four-state checks ran on the placed database of this build, not on the final netlist.
