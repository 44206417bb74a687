Timing model check
==================

We compared the Liberty models of ``make handoff`` with the block's own
timing on the same routed database and the same extracted parasitics. The
first database was the final one of commit 2e9c4f6, copied into a build
folder of its own, and the runs were ``make handoff`` and ``make
model-check-views`` on 4 threads (about five and four minutes). The
database of release 1.0 was checked by the same target, which ``make
own-checks`` now runs, in the release run (section Release 1.0 below).

For each corner, flow/model_check.tcl reads the final database, that
corner's libraries, the model's SDC without its port budgets and the
corner's SPEF. Every ``sc_*`` and ``map_*`` input is then timed from the
core clock edge at its own pin (input delay 0), and every ``llr_*`` and
``ahb_hrdata`` output to its pin (output delay 0, load 10 fF). This is done
twice, once with the derates and uncertainties of the SDC ("full") and once
with the derates at 1.0 and no uncertainty ("plain"), which is how
write_timing_model makes its arcs. scripts/model_check.py reads the setup
and hold constraints and the clock-to-output tables of each model and fails
on any bit where the model and the plain timing differ by more than 5 ps.
The tables are read at 10 fF plus the output pin's own capacitance (its
wire inside the block), because OpenSTA adds that capacitance to the load
when it times the model in a design above.

Results
-------

Every row is the worst bit of its ports over rising and falling data
(``clock_out_min`` is the least). "bit diff" is the largest difference
between the model and the plain timing on any one bit. Times are in ns.

::

  corner  ports        arc            model   STA plain  STA full  full - model  bit diff ps  worst bit (full)     arcs
  slow    sc_*         setup          -1.340  -1.340     -0.787    +0.553        0.0          sc_ant0_i[1] fall    102
  slow    sc_*         hold           2.722   2.722      2.983     +0.261        0.0          sc_pilot fall        102
  slow    map_*        setup          -2.319  -2.319     -1.851    +0.468        0.0          map_data[30] fall    70
  slow    map_*        hold           2.646   2.646      2.913     +0.268        0.0          map_data[0] fall     70
  slow    llr_*        clock_out_max  4.285   4.286      4.500     +0.215        1.0          llr_data[18] rise    108
  slow    llr_*        clock_out_min  4.095   4.027      3.825     -0.270        70.7         llr_data[23] fall    108
  slow    ahb_hrdata*  clock_out_max  1.362   1.362      1.431     +0.069        0.6          ahb_hrdata[20] rise  64
  slow    ahb_hrdata*  clock_out_min  1.003   0.980      0.931     -0.072        24.6         ahb_hrdata[23] fall  64
  typ     sc_*         setup          -0.968  -0.968     -0.520    +0.448        0.0          sc_ant0_i[1] fall    102
  typ     llr_*        clock_out_max  2.747   2.748      2.885     +0.138        1.0          llr_data[18] rise    108
  fast    sc_*         setup          -0.777  -0.777     -0.386    +0.391        0.0          sc_ant0_i[1] fall    102
  fast    sc_*         hold           1.276   1.276      1.422     +0.146        0.0          sc_pilot fall        102
  fast    map_*        setup          -1.097  -1.097     -0.744    +0.353        0.0          map_data[30] rise    70
  fast    map_*        hold           1.252   1.252      1.400     +0.148        0.0          map_data[0] fall     70
  fast    llr_*        clock_out_max  1.915   1.915      2.011     +0.096        1.0          llr_data[18] rise    108
  fast    llr_*        clock_out_min  1.845   1.798      1.708     -0.136        48.4         llr_data[23] fall    108
  fast    ahb_hrdata*  clock_out_max  0.560   0.560      0.588     +0.029        0.6          ahb_hrdata[25] rise  64
  fast    ahb_hrdata*  clock_out_min  0.438   0.424      0.403     -0.035        15.1         ahb_hrdata[23] fall  64
  Model check: PASS, 24 rows, tolerance 5 ps against the block's timing without derates and uncertainty

(Rows of the typical corner are shortened here; the report is
``reports/model_check/model_check.txt`` in the build folder.)

The models give the plain timing to within 1 ps on every bit. A first
version of the script read the clock-to-output tables at 10 fF alone and
found the models up to 33 ps fast on ``llr_*`` (``llr_data[30]``, whose pin
carries 24 fF of its own wire). A small OpenSTA session with the slow model
as a cell, a propagated clock and 10 fF on ``llr_data[30]`` timed
4.2807 ns at a load of 34.2 fF, exactly the plain figure, so the table is
right and the first reading was not.

Release 1.0
-----------

``make signoff`` from a clean clone of caaf90f ran ``make
model-check-views`` on the release database, with the models written by
the flow's own libraries, which are now sign-off's:

::

  corner  ports        arc            model   STA plain  STA full  full - model  bit diff ps  worst bit (full)     arcs
  slow    sc_*         setup          -2.564  -2.564     -2.005    +0.560        0.0          sc_ant1_q[5] fall    102
  slow    sc_*         hold           3.159   3.159      3.439     +0.280        0.0          sc_sos fall          102
  slow    map_*        setup          -2.765  -2.765     -2.274    +0.491        0.0          map_data[13] fall    70
  slow    map_*        hold           3.023   3.023      3.309     +0.286        0.0          map_data[22] fall    70
  slow    llr_*        clock_out_max  4.779   4.780      5.019     +0.240        1.0          llr_data[28] rise    108
  slow    llr_*        clock_out_min  4.394   4.394      4.174     -0.219        1.0          llr_data[24] fall    108
  slow    ahb_hrdata*  clock_out_max  1.228   1.228      1.290     +0.062        0.8          ahb_hrdata[21] rise  64
  slow    ahb_hrdata*  clock_out_min  0.987   0.987      0.937     -0.049        0.8          ahb_hrdata[0] fall   64
  fast    sc_*         setup          -1.250  -1.250     -0.859    +0.391        0.0          sc_ant1_q[5] fall    102
  fast    sc_*         hold           1.450   1.450      1.603     +0.153        0.0          sc_sos fall          102
  fast    map_*        setup          -1.285  -1.285     -0.922    +0.362        0.0          map_data[13] rise    70
  fast    map_*        hold           1.388   1.388      1.543     +0.155        0.0          map_valid fall       70
  fast    llr_*        clock_out_max  2.068   2.068      2.172     +0.104        1.1          llr_data[28] rise    108
  fast    llr_*        clock_out_min  1.950   1.950      1.853     -0.097        1.0          llr_data[12] fall    108
  fast    ahb_hrdata*  clock_out_max  0.509   0.510      0.535     +0.026        0.8          ahb_hrdata[8] rise   64
  fast    ahb_hrdata*  clock_out_min  0.429   0.429      0.408     -0.021        0.8          ahb_hrdata[0] fall   64
  Model check: PASS, 24 rows, tolerance 5 ps against the block's timing without derates and uncertainty

(The rows of the typical corner are left out here.) On this database the
shortest clock to output of each bit also matches its model within 1.1 ps,
where the models of 2e9c4f6 were up to 70.7 ps long on ``llr_*``. The
models' optimism against the block's own sign-off ("full - model") is as
before: up to 0.56 ns on an input setup and 0.29 ns on an input hold at
the slow corner.

Release 1.1
-----------

``make signoff`` in a clean clone at a19908c (the build of 76ed27a) ran
``make model-check-views`` on the release 1.1 database:

::

  corner  ports        arc            model   STA plain  STA full  full - model  bit diff ps  worst bit (full)     arcs
  slow    sc_*         setup          -0.934  -0.934     -0.532    +0.403        0.0          sc_ant0_q[8] fall    102
  slow    sc_*         hold           1.207   1.207      1.399     +0.192        0.0          sc_ant1_q[2] fall    102
  slow    map_*        setup          -0.144  -0.144     0.288     +0.432        0.0          map_data[18] fall    70
  slow    map_*        hold           0.457   0.457      0.670     +0.213        0.0          map_data[21] rise    70
  slow    llr_*        clock_out_max  2.852   2.853      2.995     +0.143        1.2          llr_data[28] rise    108
  slow    llr_*        clock_out_min  2.450   2.450      2.327     -0.122        1.2          llr_data[12] fall    108
  slow    ahb_hrdata*  clock_out_max  1.273   1.274      1.337     +0.064        0.6          ahb_hrdata[16] rise  64
  slow    ahb_hrdata*  clock_out_min  1.023   1.023      0.972     -0.051        0.6          ahb_hrdata[3] fall   64
  fast    sc_*         setup          -0.422  -0.422     -0.102    +0.321        0.0          sc_ant0_q[8] rise    102
  fast    sc_*         hold           0.523   0.523      0.634     +0.110        0.0          sc_ant1_q[2] fall    102
  fast    map_*        setup          -0.144  -0.144     0.190     +0.334        0.0          map_data[18] fall    70
  fast    map_*        hold           0.240   0.240      0.363     +0.123        0.0          map_data[29] fall    70
  fast    llr_*        clock_out_max  1.205   1.206      1.266     +0.061        1.2          llr_data[28] rise    108
  fast    llr_*        clock_out_min  1.073   1.073      1.020     -0.053        1.2          llr_data[22] fall    108
  fast    ahb_hrdata*  clock_out_max  0.501   0.502      0.527     +0.026        0.6          ahb_hrdata[16] rise  64
  fast    ahb_hrdata*  clock_out_min  0.418   0.419      0.398     -0.020        0.6          ahb_hrdata[3] fall   64
  Model check: PASS, 24 rows, tolerance 5 ps against the block's timing without derates and uncertainty

(The rows of the typical corner are left out here.) With the clock
distribution of release 1.1 the models' input hold fell from 3.16 to
1.21 ns on ``sc_*`` and from 3.02 to 0.46 ns on ``map_*`` at the slow
corner, and the longest clock to output on ``llr_*`` from 4.78 to 2.85 ns.
The optimism against the block's own sign-off is up to 0.43 ns on an input
setup and 0.21 ns on an input hold at the slow corner.

Differences and their cause
---------------------------

The models are optimistic against the block's own sign-off by the "full -
model" column. write_timing_model sets the SDC's derates aside and takes no
clock uncertainty, so an input setup loses the 0.26 ns setup uncertainty and
5% of the data path and of the capture clock (0.55 ns at ``sc_*``, slow),
and an input hold loses 0.05 ns and the early derate (0.26 ns). A clock to
output loses the 5% late derate. The chip's own uncertainty and derates give
part of this back, but not the block's derate inside a setup or hold arc,
which a derate on cell and net delays does not reach.

On the database of 2e9c4f6 a model's clock to output read the longest path
for the shortest as well. At the fast corner the shortest ``llr_*`` path
was 47 ps shorter than the model said (136 ps with the derates). On the
release database the two agree within 1.1 ps, and the cause of the earlier
difference was not looked into.

With an ideal clock in the design above, OpenSTA takes the model's clock
tree delay (4.38 ns at slow) out of every clock-to-output arc, and the
session above timed ``llr_data[30]`` at -0.0996 ns. The models are only
right with propagated clocks.

The corner parasitics moved the models as follows (worst bit, ns). Before
is the hand-off of the same database with the nominal SPEF at every corner.

.. list-table::
   :header-rows: 1

   * - arc
     - slow before
     - slow after
     - fast before
     - fast after
   * - ``sc_*`` setup
     - -1.293
     - -1.340
     - -0.807
     - -0.777
   * - ``map_*`` hold
     - 2.598
     - 2.646
     - 1.277
     - 1.252
   * - ``llr_*`` clock to output
     - 4.211
     - 4.285
     - 1.952
     - 1.915
   * - ``ahb_hrdata`` clock to output
     - 1.321
     - 1.362
     - 0.577
     - 0.560

What failed or was not checked
------------------------------

The flow's kit reads the PDK's standard-cell libraries (revision 0.1.4),
and sign-off reads the copies in the OpenROAD flow's platform (revision
0.1.3). Their delay tables are the same but their pin capacitance ranges
differ. On the slow SPEF the hand-off session reports setup WNS -0.039 ns
and hold -0.145 ns, while a session with sign-off's libraries gives
+0.291 ns and -0.083 ns, the figures of the sign-off run. The slow model
written with sign-off's libraries differs from ours by up to 104 ps on a
setup arc (``ahb_hsel``), 39 ps on hold (``scan_in[7]``) and 47 ps on a clock
to output (``scan_out[1]``). The models follow the flow's libraries.

Not compared: the AHB inputs, ``irq``, the scan and reset ports, the
clock-tree arcs of the models, and the shift mode, which has no model. The
models were not used in a chip-level run. A damaged model (the ``sc_valid`` setup moved by
20 ps) made the script fail, as it must.
