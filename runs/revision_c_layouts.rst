Revision C's two layouts
========================

Revision C was released with a repair margin of 0.08 ns, a closure stage aimed at 0.05 ns and a recovery stage. It signed off at +0.052 ns and 14.282 mW. An earlier layout with a repair margin of 0.4 ns and no recovery stage had read +0.411 ns and 14.085 mW (runs record "Revision C power"). Revision C's flow was built again from a fresh clone at 0.4 ns, once with the margin at every stage and once with the floorplan stage left at 0.08 ns. The first of them gives the earlier layout's slack and cell count exactly (+0.411 ns, +0.066 ns, 54,096 cells) and draws 14.055 mW. Its whole advantage in power lies in the clock tree, and the tree differs because the margin is read by the repair at the floorplan stage, before placement.

Layouts compared
----------------

Every figure comes from the sign-off command on the database named. Power is split by ``scripts/power_breakdown.py`` and cells are counted on the netlist that sign-off exported from that database.

=================  ===============================================================  ==============================
Layout             What it is                                                       Sign-off runs
=================  ===============================================================  ==============================
0.4 ns             Fresh clone of 1bbc859 (revision C's files as in release 3.0),   Power and slack
                   ``make c-synth`` and ``make c-final`` with
                   ``SETUP_SLACK_MARGIN=0.4 C_FINAL_STAGE=c-close
                   C_FINAL_DIR='$(C_CLOSE)'``, closure at 0.05 ns, no recovery
0.4 ns after the   As above, but the floorplan built by ``make c-synth`` without    Power and slack
floorplan          the override, so its repair ran at 0.08 ns
Closed             Release flow after closure, before recovery                      Power (runs record "Revision
                   (``revision_c_close/6_final.def``)                               C power")
Released           Release 3.0 run of 93c9850                                       The whole run
=================  ===============================================================  ==============================

Both rebuilds have the release run's synthesized netlist, byte for byte.

Figures
-------

=========================================  ===========  ===========  ===========  ===========
Figure                                     0.4 ns       0.4 ns       Closed       Released
                                                        after the
                                                        floorplan
=========================================  ===========  ===========  ===========  ===========
Setup, slow, func (ns)                     +0.411       +0.316       not run      +0.052
Hold, fast, func (ns)                      +0.066       +0.029       not run      +0.048
Placed cells                               54,096       55,790       55,441       55,441
Cell area without macros (um²)             789,661      805,104      796,155      792,713
Clock tree cells                           1,207        1,197        1,197        1,197
``power_mw``                               14.055       14.450       14.330       14.282
``workload_energy_nj``                     175,385      180,305      178,815      178,220
=========================================  ===========  ===========  ===========  ===========

Power by group (mW):

=====================  ===========  ===========  ===========  ===========
Group                  0.4 ns       0.4 ns       Closed       Released
                                    after the
                                    floorplan
=====================  ===========  ===========  ===========  ===========
Clock network          3.402        3.648        3.651        3.659
Register clock pins    6.249        6.256        6.247        6.247
Registers              0.451        0.480        0.475        0.466
Combinational          3.797        3.908        3.799        3.753
Macros                 0.143        0.143        0.143        0.143
Leakage                0.013        0.014        0.014        0.013
All                    14.055       14.450       14.330       14.282
=====================  ===========  ===========  ===========  ===========

By unit, the clock network of the 0.4 ns layout is lower in the shared tree (0.286 against 0.376 mW), the pattern tables (0.162 against 0.214 mW), the output sequencer (0.303 against 0.330 mW) and solver 1 (0.913 against 0.981 mW). Its top-level cells, almost all of them inserted by repair, draw 0.888 mW against 0.945 mW.

Cause
-----

The margin is read first by the repair at the floorplan stage, before placement, where every endpoint still fails. At 0.4 ns it inserted 1,667 buffers there, at 0.08 ns 903. Placement and the clock tree then start from another netlist. The 0.4 ns tree has 1,207 cells, mostly ``sg13g2_buf_4`` (196), ``sg13g2_inv_2`` (133) and ``sg13g2_inv_4`` (317), where the release has 1,197 with 576 ``sg13g2_inv_4`` and 95 ``sg13g2_buf_8``. It draws 3.402 mW against 3.659 mW, 0.257 mW less, which is more than the whole difference of 0.227 mW between the two layouts. The tree is the earlier layout's own, cell for cell (same names and cells as in the earlier layout's power run). Whether every higher margin gives a cheaper tree was not tried, because only these two netlists were built.

With the floorplan left at 0.08 ns, the same tree as the release's is built, and the margin after the tree costs power and cells. Repair after the tree found 1,175 failing endpoints where 0.08 ns found 799, and left the flow's worst slack at +0.409 ns against +0.091 ns. At global route it inserted 1,033 buffers and resized 3,350 cells (2,365 up), against 912 and 2,627 (1,076 up), and rebuilt more logic (816 ``remap`` cells against 406). Hold repair added 570 and 314 cells against 563 and 222. That layout has 349 more cells than the closed database, mostly in solver 1 (376) and the output sequencer (61), and draws 0.120 mW more, 0.109 mW of it combinational. Its worst setup path is a west input (``s_axis_tdata[64]``, +0.316 ns), whose port cells repair leaves alone.

The released layout's 1,345 more cells than the 0.4 ns layout are therefore two effects: the floorplan repair and the tree that follows it, and the work of repair at the lower margin after the tree. The recovery stage sized 1,159 cells down and added none. It saved 0.048 mW (14.330 to 14.282 mW), 0.046 mW of it combinational, and 3,442 um² of cell area, and took the router's setup from +0.066 to +0.051 ns.

Commands
--------

::

    git clone <repository> src && ln -s <build> src/build
    make c-synth
    make c-final C_THREADS=4 SETUP_SLACK_MARGIN=0.4 C_FINAL_STAGE=c-close C_FINAL_DIR='$(C_CLOSE)'
    signoff run signoff/bragg_c.toml --only power --out <power>
    signoff run signoff/bragg_c.toml --only slack --out <timing>
    python3 scripts/power_breakdown.py <run>/power/instances.tsv --netlist <run>/layout/final.v --total <power_mw>
    python3 scripts/unit_size.py --synth <synth>/bragg_synth.v --placed <run>/layout/final.v --lib <slow Liberty files>

Each flow took under 3 minutes on 4 threads from floorplan to the closed GDS, ``--only power`` 160 to 208 s and ``--only slack`` 94 to 119 s. The 0.4 ns layout at every stage needs ``SETUP_SLACK_MARGIN=0.4`` on ``make c-synth`` too, because that target builds the floorplan. The cell kinds were counted by instance name prefix and master, and the clock tree by the power breakdown's tracing from ``clk``.

Not checked
-----------

- The earlier layout's power run (14.085 mW) was made on a database of 54,857 cells with the same tree, which no longer exists in any build folder. The rebuilt 0.4 ns layout reproduces its slack and its recorded cell count, and draws 0.030 mW less.
- The closed database was not timed by sign-off, only by the router's closure and recovery logs.
- The tree's dependence on placement was seen at these two netlists only. No other margin or seed was built.
- Glitch power is not counted, as in every sign-off power figure here.
