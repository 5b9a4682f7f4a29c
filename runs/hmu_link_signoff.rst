========================
hmu_link: sign-off runs
========================

``signoff run signoff/hmu_link.toml --out build/signoff/hmu_link`` judges the
routed partition from ``build/link/final.def``, ``final.gds`` and the
synthesized netlist, in the func and shift modes at SS, TT and FF. Each whole
run took 6 to 11 minutes. Four runs were made. The last, on the RTL of 492a5b9
and the flow of a55efb3, ends in SIGNOFF OPEN: 27 checks pass and the mutant
scores of the top's testbench, which tests the partition, stand in the pending
list::

    OPEN  mutants      0 of 2 items passed, 553 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            fail control: 45 % (at least 70), 9 of 20 caught (0 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN hmu_link (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

First run
=========

The first run (flow 86d718b) failed in three ways besides the record, which
had no row yet.

The function group could not build the testbench, because the partition is
tested inside the top's testbench and the configuration gave no model for the
top's own macros::

    error run: the bench does not build: %Error-MODMISSING: rtl/common/ram_sp256x256.sv:11:3:
      Cannot find file containing module: 'fakeram7_256x256'

The configuration now names ``fakeram7_256x256`` and ``fakeregfile_128x64``
with their models, and the design description lists them among its macros.

Twelve pins broke the slew limit in both modes::

    fail slew/func/SS: 12 pins over; worst rebuffer1464/A 0.3478 ns (at most 0.32)

All twelve hang on one net of the ``scan_en`` tree, where an ``INVx1`` drove
eleven inverters. Both modes hold ``scan_en`` by case analysis, and the
router's repair passes over a net held constant, while sign-off still holds it
to the limit. After the tree, the flow now repairs with ``scan_en`` left free
before it reads the constraints again, and repairs slew and capacitance to 80%
of their limits.

Shift mode missed hold by 28 ps on eight synchronizers::

    fail hold/shift/FF: -0.027538 ns (at least 0), u_regs.core_reset_flag$_DFF_P_/QN to
      u_ebuf.u_core_reset_sync.first_stage$_DFF_P_/D; 8 of 10671 endpoints miss

In shift mode ``scan_clk`` reaches both clock pins at once, so the crossings
from the core tree into the link-side synchronizers (the reset and hold flags
and the read pointer's Gray bits) become hold paths from registers clocked
about 40 ps earlier. The functional constraints leave these crossings without
a hold check, so the flow never padded them. The repair after the tree now
loads the shift constraints as a second mode with its own SS and FF corners,
which pads them. Sign-off now reads +5.5 ps as the worst shift hold at FF.

Second and third runs
=====================

The second run (flow 20ebb19) passed the bench, coverage, gate simulation,
slack and slew, and failed the static drop by a little::

    fail drop/VDD: 1.022 % (at most 1), 7.15 mV at u_ebuf.g_slice[2].u_ram.u_macro (45.652, 33.6)
    fail drop/VSS: 1.0593 % (at most 1), 7.42 mV at u_ebuf.g_slice[2].u_ram.u_macro (45.652, 33.6)

Standard cells dropped 2.4 mV at most. The register files, at 2 mW each
(``macro_mw``), are fed over their M4 supply bars from the one or two M5 straps
of each net that cross them. Straps of 0.216 um in place of 0.12 um took the
drop to 4.87 mV (0.70%). The straps cost no signal tracks on M2 to M4, and
setup repair now keeps 20 ps in hand, since the change moved the worst counter
path by 35 ps through placement alone. The third run (flow a55efb3) then
failed only on the mutants, and recorded its figures in ``runs/signoff.csv``.
The fourth, with the mutant rows in the pending list, is the run quoted above.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first run
     - second run
     - third and fourth
   * - setup slack, func at SS (ps)
     - +54.7
     - +70.6
     - +62.2
   * - hold slack, worst mode and corner (ps)
     - -27.5 (shift, FF)
     - +7.7
     - +5.5 (shift, FF)
   * - hold slack, func at FF (ps)
     - n/a
     - n/a
     - +9.1
   * - slew over the limit (pins)
     - 12
     - 0
     - 0
   * - static drop (%)
     - not run
     - 1.06
     - 0.70
   * - router violations, DRC deck markers beyond stock
     - 0, 0
     - 0, 0
     - 0, 0
   * - cell area (um2), utilization
     - 3,527, 70.3%
     - 3,550, 70.6%
     - 3,546, 70.6%
   * - power (mW)
     - not run
     - 49.6
     - 49.8

The clock checks pass with the port registers within 30.6 ps of the mean
arrival and 27 ps of clock slew at TT. The mean arrivals at SS are 171 ps
for core_clk and 209 ps for lnk_clk, 123 and 150 ps at TT, and 97 and 118 ps
at FF. The testbench's workload run gives 938 egress cells per 1,000 cycles
with the partition in place.

Open and unchecked
==================

The mutant scores belong to the top's testbench, whose runs never fill an
elastic buffer, clear accept, write ``LINK_CONFIG`` or use the ``test_mode``
reset bypass. The survivors are listed in the run's ``mutants/mutants.csv``,
and both rows stand in the pending list with their figures.

Paths through the register files, and their power and drop, rest on their
typical view and are estimates. The equivalence to the RTL is a full proof but
for 45 of 17,244 compare points in the CRC-32 terms, which rest on random
cycles. The DRC deck ran on 36 of the die's 77 windows. The shift mode is
timed with both clock pins at the same arrival, which the top does not give
them, and the views for the top have not been read by the top's flow yet.
