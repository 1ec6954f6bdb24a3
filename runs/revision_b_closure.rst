Revision B closure
==================

Revision B's routed database was taken to sign-off's timing, electrical and hand-off checks class by class. Each fix went into the next full run of the flow (about two minutes on 8 threads), and sign-off's timing groups (``signoff run signoff/bragg_b.toml --only slack,clocks,electrical,parasitics``) judged it.

Setup: the flow's estimate against extraction
---------------------------------------------

The first routed database met setup in the flow (+0.159 ns at global route with a margin of 0) and missed at sign-off::

    fail setup/func/slow_1p08V_125C: -1.1133 ns (at least 0), u_fft.slot[10]$_DFFE_PP0P_/Q to u_spec2.addr_q[7]$_DFF_PP0_/D; 22 of 10963 endpoints miss, by 9.869 ns in all

The path ran through unbuffered nets of 170 to 436 fF between the FFT and the spectrum buffers' address registers. The second global placement (runs record "Revision B placement") took it to -0.33 ns. The flow's estimate still read the worst sign-off path 0.49 ns better than extraction, so revision B's repair aims 0.4 ns past zero (``SETUP_SLACK_MARGIN``), which left one path at -0.036 ns (``g_solver[1].u_solver.two`` to ``u_mac.b1_in[17]``, 162 fF on one buffer).

The last misses are closed on the routed database by a scripted stage (``make b-close``): ``openroad`` extracts the routed database with the updated rules at 1.12 and 0.88 pF, and the repair stage of the ECO script sizes and buffers to 0.1 ns of setup and 0.02 ns of hold on those parasitics, then routes the touched nets again. Its timer agreed with sign-off to 1 ps (-0.037 against -0.036 ns), and three resized cells gave +0.114 ns at sign-off.

Port buffers and the timing models
----------------------------------

The hand-off check of the timing models failed on revision B where it had passed on release 1.2::

    check: FAIL lib bragg_slow_1p08V_125C.lib: cannot check, the check stopped: can't use empty string as operand of "*"

The check's Liberty reader split every table row after the first at the space behind a line continuation. On release 1.2's models it read the right values only because every lookup fell at zero slew and below the second load point. The reader now keeps a row whole, and release 1.2's six models still pass. The check then found two real faults of revision B:

- ``late of m_rec_data[16] (rise) may be off by 1.2 ps from the table's interpolation alone``: the output's port buffer stood 50 um from its pin, and the wire moved the model's load into a coarse part of its table. Every port buffer is now set beside its pin after global placement.
- ``late of s_axis_tready (fall) may be off by 2.1 ps``: the closure's hold repair had turned the ready output's port buffer into a ``sg13g2_dlygate4sd2_1``. The cells and nets on every port are now kept from repair, so hold delay goes behind the port buffers.

After the ports were placed beside their pins, sign-off setup rose to +0.31 ns before closure.

Gate area behind the pins
-------------------------

The drop-in comparison (runs record "Revision B drop-in") found 28 input pins with less gate area than in release 1.2, from single-strength port buffers and from hold cells put on the port nets. Every input port buffer is now sized to the smallest buffer whose gate reaches release 1.2's area from a generated table of the 1.2 abstract (``signoff/bragg_eco.pin_gates.csv``), and the port nets are kept. Only the clock pin remains smaller.

Result
------

Commit 80cf130, ``make b-final`` and sign-off's timing groups:

==========================================  ==================  ==================
Figure                                      Before closure      After closure
==========================================  ==================  ==================
Setup WNS, slow, func (ns)                  +0.183              +0.184
Hold WNS, fast (ns)                         +0.017              +0.068
Cells added, resized by the closure stage   -                   1, 0
Detailed route violations                   0                   0
Slew, capacitance, fanout, port buffers     pass                pass
==========================================  ==================  ==================

The release run's figures are in the runs record "Release 2.0".

Not checked
-----------

- The margin of 0.4 ns was chosen from one path. The flow's estimate was not correlated with extraction over all paths.
- The closure stage's setup repair may insert buffers that the floorplan check does not place in a band.
