t24-s: release 1.1 timed at 100 MHz, the starting point of the grade
=====================================================================

The routed layouts of both revisions of release 1.1 (commit 456200e, as rebuilt in run t23-r) were timed unchanged
with the 100 MHz constraints (``GRADE=100``, ``pclk`` at 10.0 ns) of commit eaee136, the first with the grade
table. Sign-off's timing group ran on each revision in turn (``signoff run ... --only timing -j 4``), from
copies of ``signoff/hawkmoth_100.toml`` and ``signoff/hawkmoth_eco_100.toml`` under ``build/`` whose files name the
release's netlists, final DEF and GDS and memory LEF. The ECO's copy has no ``[frozen]`` table, since its start, the
100 MHz base, is not built yet. The path groups, the stage-by-stage paths and the runs without derates come from the
timer, run by hand on sign-off's database and SPEF with the same constraints, whose worst slacks equal sign-off's
where it ran (both modes at ss, ``func`` at ff). No other check ran. Paths that touch a memory rest on its
typical-only view and are estimates.

.. code-block:: text

   base  fail setup/func/ss_100C_1v60: -0.94315 ns, u_regs.decoded_index[4]$_DFF_P_/Q to u_regs.access_rdata[20]$_DFF_P_/D; 350 of 21027 endpoints miss, by 114.4 ns in all
         fail setup/shift/ss_100C_1v60: -0.028871 ns, prst_n to g_lane[8].u_lane.g_origin[0].u_origin_gate.u_cell/GATE; 2 of 20834 endpoints miss, by 0.03514 ns in all
   eco   fail setup/func/ss_100C_1v60: -0.95804 ns, u_regs.decoded_index[4]$_DFF_P_/Q to u_regs.access_rdata[20]$_DFF_P_/D; 351 of 21027 endpoints miss, by 116.2 ns in all
         fail setup/shift/ss_100C_1v60: -0.038617 ns, prst_n to g_lane[8].u_lane.g_origin[0].u_origin_gate.u_cell/GATE; 2 of 20834 endpoints miss, by 0.06029 ns in all

Every other timing check passed in both revisions (parasitics, corners, electrical, exceptions, constrained, clocks
and sdc), and no hold check fails.

Slack by mode and group
-----------------------

Figures in ns, base and then ECO. The 88.8 MHz column is release 1.1's own sign-off (runs t23-a and t23-e). The same
layout loses 1.222 ns of setup slack at 10 ns (1.26 ns of period less 0.038 ns of uncertainty) and 1.26 ns on the
resets' bound.

=================================  =================  =======================  ===================
mode, corner, group                WNS                TNS, failing endpoints   at 88.8 MHz
=================================  =================  =======================  ===================
func ss, ``pclk``                  -0.943, -0.958     -114.40 (350), -116.19   +0.279, +0.264
func ss, ``rclk``                  +6.962, +6.962     0                        
func ss, asynchronous (recovery)   +1.510, +1.498     0                        
func ss, path delay                +6.451, +6.448     0                        
shift ss, path delay               -0.029, -0.039     -0.035 (2), -0.060 (2)   +1.231, +1.221
shift ss, ``pclk`` and ``rclk``    +17.691, +17.697   0                        
hold func ff                       +0.096, +0.096     0                        +0.096, +0.096
=================================  =================  =======================  ===================

Setup at tt and ff passes by 2.004 ns or more, and hold in ``shift`` by 0.100 ns. The gated-clock group is empty,
because the clock gates' enables are setup checks of the ``pclk`` group. In ``shift`` the path-delay group holds the
3,990 reset pins, whose recovery is met by 0.843 ns at worst, and 212 setup endpoints, 162 of them reached from
``prst_n`` with the clock gates' enables among them.

Failing endpoints by unit, mode ``func`` at ss (base and ECO):

========================================================  ============  ===============  ================
registers                                                 endpoints     worst (ns)       TNS (ns)
========================================================  ============  ===============  ================
``u_checker.upper_difference``, ``lower_difference``      278, 278      -0.780, -0.779   -94.19, -95.56
``u_regs.access_rdata``                                   23, 24        -0.943, -0.958   -9.66, -10.03
``g_lane[N].u_lane`` ``g_match[N].u_match.last``          16, 16        -0.830, -0.827   -5.58, -5.61
``g_lane[N].u_lane.class_stage``                          5, 5          -0.420, -0.384   -0.94, -0.92
``u_blend_predict`` products of levels 1 to 3             26, 26        -0.333, -0.333   -3.93, -3.96
``u_verdict.pixel_count``                                 2, 2          -0.083, -0.082   -0.12, -0.11
========================================================  ============  ===============  ================

The 21 lane endpoints lie in every lane, four in lane 5 and at most three in each other lane. Of the checker's 278,
216 start at the telltales' plane selects (``u_regs.g_telltale[N].plane``) and 62 at the plane words
(``u_checker.g_plane[N].argb``).

Worst paths
-----------

Launch and capture are the clock arrivals at the two registers at ss, with the 5% derate, late and early. The credit
is the reconvergence credit for the common part of the tree, and data is the launch register's clock to its endpoint.
The last column repeats the path with every derate at 1.

=========================================================  =======  ======  =======  ======  ======  =========
path                                                       slack    launch  capture  credit  data    no derate
=========================================================  =======  ======  =======  ======  ======  =========
read mux, ``decoded_index[4]`` to ``access_rdata[20]``     -0.943   3.876   3.574    0.232   10.121  -0.321
lane 8 match, ``position_x[0]`` to ``g_match[0].last``     -0.830   4.064   3.382    0.121   9.552   -0.125
checker, ``g_telltale[0].plane[0]`` to ``upper[0]``        -0.780   4.012   3.591    0.181   9.701   not run
blend level 2, ``word[26]`` to ``source_product[14]``      -0.333   3.802   3.451    0.276   9.499   not run
ECO edge compare, ``tolerance[0]`` to ``local_fail[9]``    +0.103   4.065   3.769    0.126   9.180   +0.805
=========================================================  =======  ======  =======  ======  ======  =========

The read multiplexer misses by 0.321 ns even without derates. Its select leaves ``decoded_index[4]`` through an
``inv_4`` with 8 loads on 157 fF (0.53 ns) and two rebuffers, a ``buf_2`` with 13 loads on 70 fF (0.78 ns) and a
``buf_4`` with 16 loads on 156 fF (0.87 ns). The mux then ends in an ``a22o_2`` on 69 fF (0.96 ns), an ``and3_2`` on
90 fF (0.75 ns), an ``a22o_1`` on 65 fF (1.10 ns) and a ``buf_2`` on 113 fF (1.13 ns), which reaches the flop with
0.86 ns of slew. The derate adds 0.48 ns to the data and a net 0.14 ns to the clocks. The cause is load, weak cells
driving long wires over a mux whose sources are spread, and not the clock.

Every ``access_rdata`` endpoint at ss, base and then ECO, bits 0 to 31:

.. code-block:: text

   base  -0.313 +0.321 -0.194 -0.003 +0.086 -0.210 +0.433 -0.118 -0.696 +0.224 -0.783 -0.810 -0.264 -0.572 -0.048 -0.414
         -0.160 +0.326 +0.370 -0.668 -0.943 -0.143 -0.025 -0.140 -0.847 -0.797 -0.703 +0.232 -0.768 +0.423 -0.036 +0.393
   eco   -0.337 +0.304 -0.213 -0.001 +0.074 -0.237 +0.422 -0.171 -0.425 -0.279 -0.794 -0.816 -0.282 -0.573 -0.060 -0.432
         -0.167 +0.317 +0.333 -0.685 -0.958 -0.170 -0.057 -0.151 -0.860 -0.805 -0.715 +0.224 -0.793 +0.408 -0.047 +0.373

The ECO's loads on the shared selects cost the other bits 1 to 53 ps, all but bit 3, which gains 2 ps. Its own two
bits move far more. Bit 8 gains 0.271 ns, because the ECO rebuilds it from a faster cone ending in an ``a22o_4`` on
162 fF. Bit 9 loses 0.503 ns and fails at -0.279 ns, because the ECO adds a ``clkinv_1``, an ``inv_2`` and an
``a21o_1`` behind the base's cone, whose ``a41o_2`` already drives 97 fF (1.12 ns).

The ECO's edge compare passes by 0.103 ns (+1.325 ns at 88.8 MHz). It runs through seven ``maj3_1``, six of 0.85 to
0.87 ns and the last of 1.14 ns on 34 fF, a ``nor2_1``, a ``buf_6`` on 319 fF (0.76 ns) and an ``a21o_1``. The derate
takes 0.44 ns from its data and 0.27 ns from its clocks. The base's path to the same flop has +3.752 ns.

The lane match loses the most to its clocks. Without derates the launch flop's clock is 0.31 ns later than the capture
flop's. The two branches part at the tree's fourth level (``clkbuf_3_1_0_pclk``, 0.121 ns of credit), and the derate
on the parted branches adds 0.25 ns, 0.56 ns in all. Its data is a carry chain of four full adders (0.89 to 1.02 ns
each), an ``fa_1`` sum on 58 fF (1.78 ns) and two ``buf_2`` on 56 and 70 fF. The checker's paths start at a plane
select whose ``and2_4`` drives 23 loads on 148 fF (0.81 ns) or at a plane word flop on 186 to 231 fF (1.35 to 1.46
ns), and then pass subtractor carry chains. The blend predictor's path is its multiplier's adder array behind an
``inv_16`` with 42 loads on 210 fF, and ``u_verdict.pixel_count`` is the 32-bit counter's ripple increment with a 0.68
ns setup time.

In ``shift`` the worst path is the reset from ``prst_n`` to the enable of lane 8's origin clock gate, bounded only by
the 10.0 ns maximum delay with no clock term. It passes 35 cells: the input buffer, 8 buffers, the scan-mode reset
``mux2_4`` (0.55 ns), 24 more buffers of 0.21 to 0.40 ns (the last a ``buf_12`` with 51 loads on 256 fF) and an
``o21ai_1``. It arrives at 9.769 ns against 9.740 ns (the ``sdlclkp_1`` setup time is 0.26 ns). The 5% derate alone
accounts for about 0.46 ns of it. The four origin gates of lanes 4 and 8 lie within 30 ps of zero: -0.029, -0.006,
+0.014 and +0.025 ns in the base, -0.039, -0.022, +0.005 and +0.014 ns in the ECO. The ECO adds no load to the chain.
Its rerouted neighbours add 0.6 to 2.0 fF to five of the chain's nets, which takes 10 ps. The cause is the length of
the serial buffer chain across the die.

Ports, memories and clocks
--------------------------

All figures below are from the base at ss for setup and ff for hold. The ECO's differ by at most 23 ps, but for the
fail vector's bit 8, which has 0.32 ns less.

- Tap inputs meet setup by 1.156 ns (``tap_rgb[4]``) and hold by 0.164 ns (``tap_rgb[11]``). The input buffer of every
  tap pin is a delay cell (18 ``clkdlybuf4s50_1``, 6 ``dlygate4sd3_1``), 1.15 ns on ``tap_rgb[4]``. The layer bus
  meets setup by 2.678 ns, the fault strobe output by 0.858 ns and the fail vector by 3.379 ns (3.176 ns in the ECO).
- The memory clock gates' enables meet setup by 0.746 ns (lane 5's read gate, from ``match_active[1]`` through
  rebuffers on 66 to 155 fF and an ``and3_1`` on 78 fF) and hold by 0.286 ns (lane 6's write gate). The memories'
  input pins meet setup by 0.937 ns (lane 5, ``addr1[5]``) and hold by 0.179 ns (lane 1, ``din0[11]``), and the read
  registers take ``dout1`` with 3.59 ns to spare. The slowest address edge is 0.338 ns.
- ``pclk`` insertion delay, the mean at the registers, is 3.746 ns at ss (3.560 to 4.119 ns), 2.086 ns at tt and 1.399
  ns at ff, and 3.761, 2.095 and 1.404 ns in the ECO. ``rclk``'s is 0.727 ns at ss. Skew at the port registers is
  0.109 ns.
- The largest clock slew at a register is 144.8 ps at tt against sign-off's 150 ps, 220 ps at ss and 102 ps at ff, at
  ``g_lane[6].u_lane.g_origin[1].x[2]``.

What the paths point to
-----------------------

Release 1.1's layout misses 10 ns by about 0.95 ns in ``func`` and 30 to 40 ps in ``shift``. The functional misses
come from data paths of 9.0 to 9.7 ns before derates. In the read multiplexer and the checker that length is mostly
load, weak cells on 60 to 230 fF from spread placement and wide fan-out of the selects. In the lane match, the blend
predictor and the verdict counter it is arithmetic carry chains. The 5% derate adds 0.44 to 0.48 ns on each data path
that was timed both ways, and 0.14 to 0.27 ns net on the non-common clock paths, the most where the tree parts near
its root. The reset fan-out of ``shift`` is a serial chain whose derate alone exceeds its miss. The ECO's own compare
passes by 0.103 ns, but its rebuilt ``access_rdata[9]`` costs 0.503 ns against the base, far more than the 15 ps that
its loads take from the read multiplexer's worst bit, so the base must close that bit with at least 0.5 ns to spare or
the ECO's logic for it must change.