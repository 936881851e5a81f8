Release 1.3 timing at 769 ps
============================

Release 1.3 closes the released function at a ``clk`` period of 769 ps. We first ran the released flow unchanged,
with only the limits and constraints of commit ``14b7c70`` (``clk`` at 769 ps in mode func at both levels, the
project's scan and test budgets kept in picoseconds, the reset and crossing bounds at the functional period). Both
levels were synthesized and laid out again from the RTL in our build, then timed by sign-off's slack check
(``signoff run --only slack,electrical``), by flat timing, and by ``make slack-classes``, which counts the setup
endpoints at SS in mode func by class and reads the worst path of each class.

First run
---------

Synthesis met 769 ps by its own estimate at both levels (bank 11,509 cells with 4,491 registers, top 48,211 cells
with 18,482 registers). The layout flow repairs timing at the period it is given, and it closed setup everywhere:

.. list-table::
   :header-rows: 1

   * - Check
     - Setup
     - Hold
   * - Bank sign-off (SS, TT, FF)
     - +7.1 ps
     - -27.3 ps at SS, -20.2 ps at TT, -18.2 ps at FF: 276, 306 and 313 of 10,044 endpoints, all bank inputs
   * - Top sign-off
     - +3.8 ps
     - +7.5 ps
   * - Flat timing, func, SS and FF
     - +3.2 ps, +119.9 ps
     - +17.6 ps, +7.3 ps
   * - Flat timing, shift, SS and FF
     - +241.9 ps, +454.2 ps
     - +17.6 ps, +7.3 ps

No setup endpoint failed in any class. Endpoints within 100 ps of failing, at SS in mode func (``make
slack-classes CLASS_WINDOW_PS=100`` on the first run's sign-off folders):

.. list-table::
   :header-rows: 1

   * - Class
     - Top: within 100 ps
     - Top: worst
     - Flat: within 100 ps
     - Flat: worst
     - Worst path
   * - Engine select loop
     - 261
     - +47.1 ps
     - 261
     - +46.8 ps
     - ``u_select.slot_hit_q[60]`` to ``u_select.counter[129]``
   * - North inputs and outputs
     - 2,184
     - +3.8 ps
     - 2,424
     - +3.2 ps
     - ``ret1_last`` to ``u_xbar.header_open[1]``
   * - Crossbar to the banks
     - 1
     - +96.9 ps
     - 1
     - +96.8 ps
     - ``u_xbar.head_target[0]`` to ``u_xbar.credit_ok[0]``
   * - Release arbiter and egress
     - 19
     - +62.7 ps
     - 27
     - +62.4 ps
     - ``out_ready`` to the enable of an egress store clock gate
   * - Flow table and SRAMs
     - 70
     - +51.4 ps
     - 75
     - +51.2 ps
     - ``u_cost.hdr_length[7]`` to ``u_cost.rd_upper[12]``
   * - Bank internal
     - none
     - above +100 ps
     - 509
     - +37.2 ps
     - ``u_bank2/write_slot[4]`` to ``u_bank2/u_stage.owed[1]``

The bank alone had 547 port endpoints within 100 ps (worst +7.1 ps, ``u_store.eg_data[486]`` to ``eg_data[486]``)
and 121 internal ones (worst +37.4 ps). The worst path of each class, read stage by stage:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Wires
     - Port budget
     - Capture less launch clock
   * - Engine select loop
     - 648.1 ps
     - 2.6 ps
     -
     - -47.4 ps
   * - North inputs (top alone)
     - 158.8 ps
     - 52.0 ps
     - 460.0 ps
     - -52.2 ps
   * - Release arbiter and egress
     - 129.7 ps
     - 9.5 ps
     - 330.0 ps
     - -146.9 ps
   * - Flow table and SRAMs
     - 648.3 ps
     - 2.5 ps
     -
     - -50.7 ps
   * - Bank outputs (bank alone)
     - 239.8 ps
     - 1.1 ps
     - 500.0 ps
     - +4.0 ps

Cells include the launch register's clock to output. The clock column is the capture register's arrival less the
launch register's (or, for a port, the budget's reference register), both with the 5% derates, so about 36 ps of
it on a 360 ps tree is the derates' spread, which clock reconvergence pessimism gives back in part. The north input
path spends 52 ps in wire, most of it the unbuffered M7 run over ``u_bank1``, and lands on a crossbar register
whose clock comes 52 ps before the reference register's; the select loop spends almost all of its time in cells.
The egress path is ``out_ready`` into the enables of the egress buffer's clock gates, whose clock arrives early.

The flow took SLVT cells where it repaired: 1.3% of the bank's 14,035 cells and 7.7% of the top's 63,084 (0.5% and
5.1% in release 1.2.1).

Cause of the bank's hold misses
-------------------------------

Every miss is a bank input (``wr_data`` into ``write_data``, with only the port buffer between them). Sign-off
counts the input budget from the register whose mean clock arrival is nearest the mean of all, here
``u_stage.g_entry[1].data[179]`` (184.0 ps early, 220.0 ps late at SS), and the input register's clock arrives at
220.9 ps late::

    0.1840 ^ u_stage.g_entry[1].data[179]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0000    0.1840 v input external delay
    0.2153 v write_data[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    0.2209 ^ write_data[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0273   slack (VIOLATED)

The routed stage's own timing read the worst hold at -1.6 ps (SS) and +4.7 ps (FF), because it had taken its port
budgets from another register whose mean arrival ties with that one (202.0 ps) but whose early arrival is later.
The bank had no stage that times the extracted wires, where the top has one.

Second run
----------

The bank gained the top's ECO stage on extracted wires (commit ``fca6e91``), and both levels' ECO stages now read the
constraints again once the extracted parasitics are loaded, so that the port budgets count from the register that
sign-off takes. The bank repairs hold there to 15 ps, 9 ps for the gap between the stage's extraction and
sign-off's (as at the top) and 6 ps because flat timing reads hold inside a bank worse than the bank alone. The
spare grids of both levels went to 19 um in the same run (commit ``48cacc2``).

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - Bank sign-off setup, hold
     - +7.1 ps, -27.3 ps
     - +27.1 ps, +13.5 ps
   * - Top sign-off setup, hold
     - +3.8 ps, +7.5 ps
     - +24.6 ps, +3.9 ps
   * - Flat func SS setup, hold
     - +3.2 ps, +17.6 ps
     - +24.0 ps, +22.0 ps
   * - Flat func FF setup, hold
     - +119.9 ps, +7.3 ps
     - +125.5 ps, +3.8 ps
   * - SLVT share, bank and top
     - 1.3%, 7.7%
     - 1.0%, 5.5%

The bank's ECO stage added or resized 153 cells and routed 304 nets again, with no router marker left. The second
run's database is the one the rest of release 1.3 was built from.

Not done or open
----------------

- No class failed, so no fix at a cause was made for the select loop or the north ports: the flow's repair at
  769 ps closed them. The north ports keep the least margin (+3.2 ps flat in the first run).
- The classes were counted on the first run only; the second run was judged by sign-off's slack and flat timing.
