r08: power by cause, release 1.0.1
==================================

Release 1.0.1 was signed off in run r08 (:doc:`r08_release_1_0_1`) at 91.2 mW
for the slice, 32.4 mW for the roll-up and 409.7 mW for the top, at TT on the
bench workload at 840 ps. This record breaks those figures down by cause. Most
of the slice's power goes on clocking its macros: 51.24 mW of 91.16 mW goes to
the clock pins of its eight way macros, and another 32.00 mW is the
specification's fixed power of the same macros. The slice's registers, clock
tree and logic take 6.8 mW in all. This is why the RTL is reopened for release
1.1. Neither the sign-off's clock figure nor its macro figure shows this.
``clock_power_mw`` (2.23 mW in the slice) counts only standard cells that
drive a clock. The macros' clock pins are part of ``macro_power_mw`` (84.38
mW), along with the fixed power.

The tables were made by ``scripts/power_by_cause.py`` from run r08's sign-off
folders (``build/signoff/LEVEL`` of that run, kept beside the checkout as
``$S``), with no new sign-off run:

.. code-block:: text

   /usr/bin/python3 scripts/power_by_cause.py $S/hhd_slice --limits signoff/hhd_slice.limits.toml
   /usr/bin/python3 scripts/power_by_cause.py $S/hhd_rollup --limits signoff/hhd_rollup.limits.toml
   /usr/bin/python3 scripts/power_by_cause.py $S/hhd_top --limits signoff/hhd_slice.limits.toml \
       --limits signoff/hhd_rollup.limits.toml --partition hhd_slice=$S/hhd_slice \
       --partition hhd_rollup=$S/hhd_rollup --flatten

Each command exited with 0. In each run the rows added up to the run's
``power_mw`` with a difference of +0.0000 mW. The same instances, grouped the
sign-off's way, gave its internal, switching, leakage, clock, sequential,
combinational and macro figures to 0.0001 mW. The clock-tree cells listed in
``power/clocks.log`` were also the non-register cells on the ``USE CLOCK`` nets
of the layout's DEF (394 in the slice, 561 in the roll-up and 188 at the top).

Every figure rests on the macros' abstract Liberty (``fakeregfile_128x64``,
``fakeram_256x64``), the specification's fixed macro power and a workload
simulated without cell delays, so every figure is an estimate.

How the macro clock pins were separated
---------------------------------------

In ``power/instances.tsv``, a macro's internal power covers its clock pins
together with its data, address and enable pins. The macros' Liberty (the
power session's own copies, ``power/macro*.lib``) gives internal power to each
clock pin (``rclk`` and ``wclk`` on the way macro, ``clk`` on the roll-up
macro): 1.345 pJ on each rising and falling edge. The value is flat in slew,
carries no ``when`` condition and so does not depend on the port's enable. The
script charges each such pin the mean of its rise and fall energy, multiplied
by the edges per second that the power session annotated on that pin from the
workload (``activity/activity.tcl``, named in ``power/power.tcl``). This is how
OpenSTA computes an input pin's internal power. Every macro clock pin in r08
has 2.381 edges per ns: 2 per 0.84 ns cycle, whether or not its port is used.
Each pin therefore costs 3.202 mW. What is left of the macro's internal power,
together with its switching and leakage, is "other macro power". The fixed
power (4 mW per way macro and 3 mW per roll-up macro, ``[power] macro_mw`` in
``signoff/*.limits.toml``) is not in ``instances.tsv``, and the script adds it
as a row of its own. Registers and clock-tree cells are the sign-off's own
groups, read from ``power/clocks.log``. Standard-cell leakage is one row for
all standard cells. The switching power of the clock pins' capacitance belongs
to their drivers and is counted in the clock tree.

hhd_slice
---------

.. list-table::
   :header-rows: 1

   * - Cause
     - mW
     - Share
   * - Macro clock pins (rclk, wclk)
     - 51.24
     - 56.2%
   * - Fixed macro power (specification)
     - 32.00
     - 35.1%
   * - Other macro power (data pins, leakage)
     - 1.14
     - 1.3%
   * - Registers
     - 3.08
     - 3.4%
   * - Clock tree (buffers, inverters, clock gates)
     - 2.22
     - 2.4%
   * - Other logic
     - 1.44
     - 1.6%
   * - Standard-cell leakage
     - 0.03
     - 0.0%
   * - Total
     - 91.16
     - 100.0%

The 51.24 mW comes from 8 way macros with 2 clock pins each, at 3.202 mW per
pin. Of the 1.14 mW of other macro power, 1.03 mW is the macros' own leakage
(128.9 uW each). The data, address and enable pins of a way whose outputs
hardly switch cost about 0.011 mW.

hhd_rollup
----------

.. list-table::
   :header-rows: 1

   * - Cause
     - mW
     - Share
   * - Macro clock pins (clk)
     - 12.81
     - 39.6%
   * - Fixed macro power (specification)
     - 12.00
     - 37.1%
   * - Other macro power (data pins, leakage)
     - 0.52
     - 1.6%
   * - Registers
     - 4.60
     - 14.2%
   * - Clock tree (buffers, inverters, clock gates)
     - 2.30
     - 7.1%
   * - Other logic
     - 0.14
     - 0.4%
   * - Standard-cell leakage
     - 0.03
     - 0.1%
   * - Total
     - 32.39
     - 100.0%

hhd_top
-------

The top's own cells are shown apart from its partition instances. Each
partition instance counts with its own run's ``power_mw``, as in the sign-off.

.. list-table::
   :header-rows: 1

   * - Cause
     - mW
     - Share
   * - Registers
     - 3.15
     - 0.8%
   * - Clock tree (buffers, inverters, clock gates)
     - 1.48
     - 0.4%
   * - Other logic
     - 7.99
     - 1.9%
   * - Standard-cell leakage
     - 0.02
     - 0.0%
   * - u_rollup (hhd_rollup, its own run)
     - 32.39
     - 7.9%
   * - u_slice0 (hhd_slice, its own run)
     - 91.16
     - 22.3%
   * - u_slice1 (hhd_slice, its own run)
     - 91.16
     - 22.3%
   * - u_slice2 (hhd_slice, its own run)
     - 91.16
     - 22.3%
   * - u_slice3 (hhd_slice, its own run)
     - 91.16
     - 22.3%
   * - Total
     - 409.67
     - 100.0%

The top's own cells come to 12.64 mW. With each partition's causes added in
(``--flatten``), the macro clock pins take 217.76 mW (53.2%) of the top's
409.67 mW, and the fixed macro power 140.00 mW (34.2%):

.. list-table::
   :header-rows: 1

   * - Cause
     - Top's own cells
     - 1 x hhd_rollup
     - 4 x hhd_slice
     - Whole
     - Share
   * - Macro clock pins
     - 0.00
     - 12.81
     - 204.95
     - 217.76
     - 53.2%
   * - Fixed macro power (specification)
     - 0.00
     - 12.00
     - 128.00
     - 140.00
     - 34.2%
   * - Other macro power (data pins, leakage)
     - 0.00
     - 0.52
     - 4.57
     - 5.09
     - 1.2%
   * - Registers
     - 3.15
     - 4.60
     - 12.32
     - 20.07
     - 4.9%
   * - Clock tree (buffers, inverters, clock gates)
     - 1.48
     - 2.30
     - 8.89
     - 12.67
     - 3.1%
   * - Other logic
     - 7.99
     - 0.14
     - 5.78
     - 13.90
     - 3.4%
   * - Standard-cell leakage
     - 0.02
     - 0.03
     - 0.13
     - 0.18
     - 0.0%
   * - Total
     - 12.64
     - 32.39
     - 364.64
     - 409.67
     - 100.0%

Where the figures come from
---------------------------

These lines are verbatim. The slice's ``report.json`` figures:

.. code-block:: text

   "power_mw": 91.16099619513899
   "internal_power_mw": 55.467848058761255
   "clock_power_mw": 2.225653726100063
   "macro_power_mw": 84.38063912838699
   "the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

Two way macros in the slice's ``power/instances.tsv``. The outputs of way 2
hardly switch, and its internal power is only 0.01 mW below way 0's:

.. code-block:: text

   instance	cell	internal_w	switching_w	leakage_w	total_w
   g_way[0].u_way.u_ram.u_macro	fakeregfile_128x64	0.0064261481165885925	7.256582193804206e-6	0.00012889999197795987	0.006562304683029652
   g_way[2].u_way.u_ram.u_macro	fakeregfile_128x64	0.006415783427655697	7.815716962511488e-9	0.00012889999197795987	0.006544691510498524

The activity of that macro's clock pins in ``activity/activity.tcl``, and the
pin's power in ``power/macro0.lib``:

.. code-block:: text

   set "::so::activity(g_way\[0\].u_way.u_ram.u_macro.rclk)" {2.38095e+09 0.5}
   set "::so::activity(g_way\[0\].u_way.u_ram.u_macro.wclk)" {2.38095e+09 0.5}
       pin(rclk)   {
           clock : true;
           internal_power(){
               rise_power(fakeregfile_128x64_energy_template_clkslew) {
                   values ("1.345, 1.345")
               fall_power(fakeregfile_128x64_energy_template_clkslew) {
                   values ("1.345, 1.345")

A roll-up macro and the partitions of the top (``power/instances.tsv`` of each
run, and the top's ``report.json``):

.. code-block:: text

   u_cb0.u_macro	fakeram_256x64	0.003202456049621105	6.994905987767197e-8	0.00012889999197795987	0.0033314258325845003
   u_slice0	hhd_slice	0.0	0.0	0.0	0.0
   "each hhd_slice counts with the 91.16 mW of its own run"
   "each hhd_rollup counts with the 32.39 mW of its own run"

The slice's power session (``power/power.log``, apart from the kit's
STA-1212 warnings) and its clocks (``power/clocks.log``):

.. code-block:: text

   PINS 88338
   SCRIPT FINISHED
   CLOCK clk 8.400000139907604e-10 3154

What was not checked
--------------------

The 1.345 pJ per edge and the fixed macro power come from the macros'
abstract Liberty and the specification. Neither was measured on a memory. At
the top, each slice counts with the slice run's 91.16 mW (the slice bench's
share of the top workload for slice 0), not with each slice's own activity.
The ECO revision was not broken down here. Its slice differs from the base
slice by +0.03 mW (91.20 mW), and all of that is in registers, clock tree and
logic: ``--compare`` on ``hhd_slice`` and ``hhd_slice-eco`` gives +0.00 mW in
every macro row.
