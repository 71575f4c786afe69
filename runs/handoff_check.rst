Hand-off views against sign-off (toproute7 eco4)
================================================

``make handoff`` wrote the views of both levels from the partition's final database (route3, after its ECO)
and the top's routed ECO (toproute7 eco4) into a scratch folder. ``make handoff-check`` then loaded the
top's hand-off netlist, SPEF and func SDC once in OpenSTA, with the kit's SS and FF cell Liberty, the
staging SRAM's typical view and the partition's slow and fast views, and compared the worst slack with the
last full sign-off of the same database. Setup is at SS, hold at SS and FF.

Tool lines::

   same files as sign-off: top database
   other files than sign-off: partition slow view, partition fast view
   Found 369 unannotated drivers.
   every loaded driver has parasitics
   item                   hand-off(ps) sign-off(ps)   diff(ps)  verdict
   setup/func/SS                -194.1       -194.1       -0.0  agrees
   output_setup/func/SS          -12.9        -12.1       -0.7  agrees
   hold/func/SS                  -43.0        -42.5       -0.5  agrees
   output_hold/func/SS            61.6         61.1        0.5  agrees
   hold/func/FF                  -42.2        -42.8        0.6  agrees
   output_hold/func/FF            30.6         31.2       -0.6  agrees
   handoff check: PASS, every item within 1.0 ps of sign-off

What agreed
-----------

Every worst path ends where sign-off's does: the fill drain's read path for setup (``arrival_read_q[0]`` to
``read_id[4]``), ``scan_out[15]`` for output setup, ``pt_in[147]`` into the first pass-through stage for
hold at both corners, and ``res_data[110]`` (SS) and ``res_data[26]`` (FF) for output hold. Register to
register setup is the same to 0.1 ps. The hand-off SPEF is the same file as sign-off's SS extraction except
for its date line, because both take the database's cut resistances and the kit's one rule set. The mean
clock arrival at the top's registers, taken with the SDC's driver on ``clk``, is 520.3, 381.2 and 302.8 ps
at SS, TT and FF, the figures of sign-off.

What differed and why
---------------------

The port items differ by 0.5 to 0.7 ps. The SDC counts every port budget from the register nearest the mean
clock arrival. Sign-off picks it at each corner in a session of its own, while a hand-off SDC can name only
one, which the check then uses at both corners.

.. list-table::
   :header-rows: 1

   * - Reference register
     - SS (ps)
     - FF (ps)
   * - Mean of the clock pins
     - 520.2
     - 302.8
   * - Hand-off, ``u_passthrough.pt_out[197]``
     - 519.7
     - 303.5
   * - Sign-off SS, ``g_result[1].u_result_fifo.level_q[10]``
     - 520.3
     - 307.4
   * - Sign-off FF, ``u_passthrough.stage1_q[213]``
     - 519.1
     - 302.8

The first hand-off SDC was written at the slow corner alone and named sign-off's SS register, which arrives
4.6 ps after the mean at FF. The FF port items then missed sign-off by 4.3 ps. The SDC session now loads both
corners, and the helper picks the register nearest the mean at both.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Sign-off
     - Reference picked at SS
     - Reference picked at SS and FF
   * - ``setup/func/SS``
     - -194.1
     - -194.1
     - -194.1
   * - ``output_setup/func/SS``
     - -12.1
     - -12.1
     - -12.9
   * - ``hold/func/SS``
     - -42.5
     - -42.5
     - -43.0
   * - ``output_hold/func/SS``
     - 61.1
     - 61.1
     - 61.6
   * - ``hold/func/FF``
     - -42.8
     - -38.5
     - -42.2
   * - ``output_hold/func/FF``
     - 31.2
     - 26.8
     - 30.6

The partition's views had been written again after the top's sign-off, with the slow view's input
constraints taken at a 60 ps input transition and a 60 ps limit on every data input, so the hand-off's
partition views are not the files sign-off read. A second check with the views that sign-off read (written
again from the same database, identical by SHA-256) gave the same six figures, because none of the worst
paths passes through a partition.

Like the top's sign-off, the check sees the partitions through their Liberty views, whose input constraints
are single values at one input transition. Paths inside a partition and the cost of a slow edge at its
inputs are seen only by flat timing, which gives -377.3 ps of setup into ``u_pipe0`` for the same database
against -194.1 ps here. Sign-off also reads the database and a copy of the sequential Liberty without the
clock gate's ``when`` condition, and the check reads the Verilog netlist and the kit's files. With
``scan_en`` held at 0 the condition reduces to the enable, so it changes no figure in func mode.

The check's 369 unannotated drivers have no load, and sign-off counts loaded nets only.

toproute10 eco
--------------

``make handoff TOP_VARIANT=eco`` and ``make handoff-check TOP_VARIANT=eco`` on the routed ECO of toproute10,
against its full sign-off (``excerpts/tmu/toproute10_eco_signoff.txt``). The views were written one corner
to a session. The check read the same top database and partition views as sign-off. Its first run, with
the check of the commit before, ended in FAIL: three port items differ by more than its 1.0 ps.

::

   item                   hand-off(ps) sign-off(ps)   diff(ps)  verdict
   setup/func/SS                   9.5          7.3        2.2  differs
   output_setup/func/SS           68.9         71.2       -2.2  differs
   hold/func/SS                    9.6          9.6        0.0  agrees
   output_hold/func/SS            76.6         78.5       -1.9  differs
   hold/func/FF                    4.7          4.7        0.0  agrees
   output_hold/func/FF            35.1         35.3       -0.2  agrees
   handoff check: FAIL, 3 of 6 items differ from sign-off by more than 1.0 ps

The worst paths end where sign-off's do for setup (``fill_data[176]``) and both register-to-register hold
items, which agree to 0.0 ps. The first reading of this miss pointed at the clock input net, which adds
28.2 ps in the hand-off's setup path and 24.9 ps in sign-off's. That compared the launch edge of one report
with the capture edge of the other: both reports give the same 24.9 ps on the capture edge, and each launch
edge takes another branch of ``clk`` (28.2 ps to ``delaybuf_79_clk``, 38.1 ps to ``clkbuf_0_clk``). The
extraction is not the cause either: the hand-off SPEF is the same file as sign-off's SS extraction except
for its date line.

Cause: the two reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from a reference register's clock arrival. Both SDCs pick the register nearest the
mean arrival, and the mean is taken midway between each register's early and late arrival. The hand-off SDC
names ``u_miss_unit.u_drain.pipe_fill_data[6]`` (nearest at SS and FF together) and sign-off's SS session
names ``g_result[1].u_result_fifo.g_row[1].row_q[33]``. Their midpoints agree within 0.1 ps, but a setup path
takes the register's late arrival and a hold path its early one, and those differ by 2.2 and 1.9 ps. The
arrivals below were measured in the check's own session (SS and FF loaded, hand-off netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - Reference register (ps)
     - SS early
     - SS late
     - FF early
     - FF late
   * - Hand-off, ``u_miss_unit.u_drain.pipe_fill_data[6]``
     - 478.2
     - 540.1
     - 277.8
     - 313.3
   * - Sign-off SS, ``g_result[1].u_result_fifo.g_row[1].row_q[33]``
     - 476.3
     - 542.3
     - 273.3
     - 309.6
   * - Sign-off FF, ``u_passthrough.stage1_q[136]``
     - 469.9
     - 531.1
     - 277.6
     - 313.3

An input's arrival and an output's required time move with the reference, a setup path at the late
arrival and a hold path at the early one. The hand-off's late arrival at SS is 2.2 ps earlier than
sign-off's, so input setup gains 2.2 ps and output setup loses 2.2 ps; its early arrival is 1.9 ps later,
so output hold loses 1.9 ps; at FF the early arrivals differ by 0.2 ps. These are the three misses and the
FF item exactly.

Fix of the check
~~~~~~~~~~~~~~~~

A hand-off SDC can name only one reference register for all corners, so the check cannot make the two
references the same. ``scripts/handoff_check.tcl`` now measures both registers' early and late arrivals in
its session, takes the slack that the reference moves out of each port item (by the ports at the worst
path's ends, each of which must have a delay from a reference register in the hand-off SDC, or the check
stops), and judges what stays against the same 1.0 ps. The tolerance is unchanged.

Tool lines (``make handoff-check HANDOFF_SIGNOFF=`` the kept copy of toproute10 eco's sign-off, 2 min)::

   item                   hand-off(ps) sign-off(ps)   diff(ps)    ref(ps)   rest(ps)  verdict
   setup/func/SS                   9.5          7.3        2.2        2.2        0.0  agrees
   output_setup/func/SS           68.9         71.2       -2.2       -2.2        0.0  agrees
   hold/func/SS                    9.6          9.6        0.0        0.0        0.0  agrees
   output_hold/func/SS            76.6         78.5       -1.9       -1.9        0.0  agrees
   hold/func/FF                    4.7          4.7        0.0        0.0        0.0  agrees
   output_hold/func/FF            35.1         35.3       -0.2       -0.2       -0.0  agrees
   handoff check: PASS, every item within 1.0 ps of sign-off once the reference registers' difference is taken out

Every item agrees to 0.0 ps once the references are taken out. The changed check was seen to fail on a bad
input: a copy of sign-off's report with its setup figure changed from 7.3 to 17.3 ps gave ``rest -10.0``
and ``FAIL, 1 of 6 items differ``.

toproute11 eco
--------------

``make handoff`` (32 files for the top, from ``build/tmu/results/asap7/tmu/eco`` at commit 885591b) and
``make handoff-check`` on toproute11 eco, against the full sign-off of the same database (its output in
``build/signoff/tmu``)::

   reference      register                                               SS-early   SS-late  FF-early   FF-late
   hand-off       u_miss_unit.u_drain.pipe_fill_data[70]$_DFF_P_/CLK        478.9     540.8     278.2     313.8
   sign-off SS    u_miss_unit.u_arbiter.in_key_q[0][0]$_DFF_P_/CLK          477.6     542.0     281.2     318.5
   sign-off FF    u_miss_unit.u_queue.g_entry[31].key_q[9]$_DFF_P_/CLK      480.8     548.7     277.1     314.5
   item                   hand-off(ps) sign-off(ps)   diff(ps)    ref(ps)   rest(ps)  verdict
   setup/func/SS                 -19.5        -20.7        1.2        1.2        0.0  agrees
   output_setup/func/SS           68.2         69.4       -1.2       -1.2        0.0  agrees
   hold/func/SS                   10.2         10.2       -0.0        0.0       -0.0  agrees
   output_hold/func/SS            76.8         78.0       -1.3       -1.3       -0.0  agrees
   hold/func/FF                    5.2          5.2        0.0        0.0        0.0  agrees
   output_hold/func/FF            35.3         36.4       -1.1       -1.1       -0.0  agrees
   handoff check: PASS, every item within 1.0 ps of sign-off once the reference registers' difference is taken out

The worst setup path is sign-off's, ``fill_data[32]`` into the fill register behind ``hold18285``; the
hand-off reads it 1.2 ps better, all of it the reference registers' difference.

release1 (release 1.0)
----------------------

``make handoff`` and ``make handoff-check`` in the clean clone of the release run, after its ``make signoff``,
from the released databases (``build/tmu/results/asap7/tmu/eco_vt``, manifest at commit 6c9da6f) and against
that run's sign-off::

   reference      register                                                      SS-early   SS-late  FF-early   FF-late
   mean           9574 clock pins, mid of early and late                                     509.7               295.8
   hand-off       u_miss_unit.u_drain.pipe_fill_data[70]$_DFF_P_/CLK               478.9     540.8     278.2     313.8
   sign-off SS    u_miss_unit.u_arbiter.in_key_q[0][0]$_DFF_P_/CLK                 477.6     542.0     281.2     318.5
   sign-off FF    u_miss_unit.u_queue.g_entry[31].key_q[9]$_DFF_P_/CLK             480.8     548.7     277.1     314.5

   item                   hand-off(ps) sign-off(ps)   diff(ps)    ref(ps)   rest(ps)  verdict
   setup/func/SS                  22.0         20.8        1.2        1.2        0.0  agrees
   output_setup/func/SS           68.2         69.4       -1.2       -1.2        0.0  agrees
   hold/func/SS                   10.2         10.2       -0.0        0.0       -0.0  agrees
   output_hold/func/SS            76.8         78.0       -1.3       -1.3       -0.0  agrees
   hold/func/FF                    5.2          5.2        0.0        0.0        0.0  agrees
   output_hold/func/FF            35.3         36.4       -1.1       -1.1       -0.0  agrees
   ref: the slack that the hand-off's reference register moves against sign-off's; rest = diff - ref
   handoff check: PASS, every item within 1.0 ps of sign-off once the reference registers' difference is taken out

The worst setup path is again ``fill_data[32]``, now met. The same check on toproute11 eco_vt in the main
build folder gave the same verdict.

Not checked
-----------

- TT, shift mode and the partition's own hand-off against its sign-off (route3).
- The top's timing models themselves: no chip-level session has timed a path through them.
- The check was seen to fail once on a bad input, a copy of sign-off's report with its setup figure
  changed to -204.1 ps (``FAIL, 1 of 6 items differ``). The manifest failed once on a level folder with
  its typical Liberty removed and a stray file added.
- The figures rest on the SRAMs' typical-only views and are estimates.
