R44: capture test of the clock gates' enables
=============================================

The block has 50 clock gates (``sg13g2_slgcp_1``). In release 3.2 their test
enable is ``scan_en | test_mode`` (cell ``_32009_``, ``sg13g2_or2_2``, A from
``test_mode`` on ``net7334`` and B from ``scan_en`` on ``net11685``). Since
``test_mode`` stays high in test, every gate is open in capture, and a
functional enable stuck at 0 or 1 is invisible to scan (integration notes,
section Test). Release 3.3 moves pin A of ``_32009_`` to ``net11685`` in
metal, so that the test enable is ``scan_en`` alone. This run adds a
gate-level capture test of the enables and runs it before and after that
change.

Until the ECO's own netlist exists, the after case runs on a development copy
of release 3.2's routed netlist (``6_final.v``, SHA-256 cc155e00...bfdfd) with
that one connection changed, written by a small script in the build folder
and not committed (SHA-256 of the copy 6571e63e...4ea4b82f)::

    47635c47635
    <     .A(net7334));
    ---
    >     .A(net11685));

The test
--------

``make capture-test`` runs ``signoff/capture_test.py``, which finds the gates
by their master, traces the eight chains and runs ``signoff/capture_tb.sv``
once without a fault and once for each fault, three runs at a time. A fault
is a GATE pin stuck at 0 or at 1, forced on the cell's own copy of the pin
(``delayed_GATE`` in the kit's model). A force on the port itself reached
every load of the net in the simulator (seen on a small test), which would
fault the 25 enable nets with more than one load at their stem.

Each pattern loads all chains at 20 MHz with ``scan_en`` and ``test_mode``
high and both resets held off at their ports, then drops ``scan_en``, waits
90 ns and gives a launch and a capture pulse of ``clk`` 7.042 ns apart, then
raises ``scan_en`` 10 ns after the capture pulse and unloads while the next
pattern loads. A pattern is 805 shift cycles. No gate is on ``ring_clk``, so
``ring_clk`` gets no capture pulse, and the script stops on a gate of another
clock. Scan bits and the other inputs are drawn from seed 1, with ones at
1/2, 1/8 and 1/32 of the bits in turn. In a development run with even bits
alone, 32 patterns left 31 stuck-at-1 faults undetected, and in a
256-pattern run the enables of the decision, the read-out and all twelve
memory wrappers were 0 in at most 9 of 512 pulses.

The fault-free unload of the ECO copy had 313 of 548,832 bits unknown (751 on
release 3.2's netlist, whose gates all capture), from SRAM outputs read
before the macros were written. These bits are masked, and a pattern detects
a fault when any other bit differs.

Results
-------

Both runs used 96 patterns and seed 1, on three jobs::

    release 3.2:  0 of 100 faults detected, 100 not detected (17 waived), 0 not run
                  run time: fault-free 25 s, 100 faulty runs 792 s on 3 jobs, total 825 s
                  CAPTURE TEST FAIL
    ECO copy:     83 of 100 faults detected, 17 not detected (17 waived), 0 not run
                  run time: fault-free 20 s, 100 faulty runs 740 s on 3 jobs, total 769 s
                  CAPTURE TEST PASS

The two ran side by side, six simulations at a time on the machine, and took
13 min 45 s and 12 min 49 s from ``make`` to its end.

The tables are ``r44_capture_release_3_2.txt`` and ``r44_capture_eco.txt``,
written by the script. By gate, with the first detecting pattern (from 0)
and the number of patterns that detect, and the enable's value at the ECO
copy's 192 fault-free launch and capture pulses:

==========================  =====  ============  =========  =========  =========  =============
gate                        flops  enable 1 / 0  3.2 s-a-0  3.2 s-a-1  ECO s-a-0  ECO s-a-1
==========================  =====  ============  =========  =========  =========  =============
u_cg_mbist                  25     119 / 73      none       none       0 / 68     33 / 5
u_ctrl.u_cg                 70     184 / 8       none       none       0 / 93     87 / 2
u_decision.u_cg             699    165 / 27      none       none       0 / 74     none (waived)
u_field.u_cg                783    127 / 65      none       none       1 / 92     0 / 69
u_field.u_cg_din            32     34 / 158      none       none       0 / 29     none (waived)
u_field.u_cg_mx             25     109 / 83      none       none       3 / 38     33 / 4
u_field.u_cg_port           22     123 / 69      none       none       0 / 54     3 / 4
u_field.u_col.u_cg_buffer   52     37 / 155      none       none       3 / 20     none (waived)
u_field.u_col.u_cg_hold     39     21 / 171      none       none       6 / 18     none (waived)
u_field.u_col.u_cg_operand  180    15 / 177      none       none       18 / 15    1 / 88
u_field.u_col.u_cg_pair     30     13 / 179      none       none       27 / 12    1 / 83
u_field.u_col.u_cg_sum      220    15 / 177      none       none       9 / 15     1 / 89
u_field.u_lv0.u_cg          71     132 / 60      none       none       0 / 60     5 / 6
u_field.u_lv1.u_cg          71     132 / 60      none       none       0 / 66     5 / 3
u_field.u_mb0.u_cg          37     114 / 78      none       none       0 / 52     3 / 4
u_field.u_mb1.u_cg          37     119 / 73      none       none       0 / 53     5 / 4
u_field.u_rc.u_cg           69     118 / 74      none       none       0 / 56     4 / 3
u_field.u_row.u_cg_buffer   32     25 / 167      none       none       3 / 18     none (waived)
u_field.u_row.u_cg_hold     39     20 / 172      none       none       1 / 21     none (waived)
u_field.u_row.u_cg_operand  148    20 / 172      none       none       15 / 19    1 / 84
u_field.u_row.u_cg_pair     22     10 / 182      none       none       6 / 13     1 / 86
u_field.u_row.u_cg_sum      188    15 / 177      none       none       6 / 15     1 / 91
u_field.u_store.u_cg_held   96     38 / 154      none       none       9 / 22     none (waived)
u_field.u_tr.u_cg           23     128 / 64      none       none       0 / 61     5 / 4
u_frame.u_cg                822    127 / 65      none       none       1 / 92     0 / 69
u_frame.u_cg_din            32     34 / 158      none       none       0 / 30     none (waived)
u_frame.u_cg_mx             25     110 / 82      none       none       3 / 42     15 / 3
u_frame.u_cg_port           22     127 / 65      none       none       0 / 62     88 / 1
u_frame.u_col.u_cg_buffer   52     37 / 155      none       none       3 / 25     none (waived)
u_frame.u_col.u_cg_hold     39     21 / 171      none       none       1 / 19     none (waived)
u_frame.u_col.u_cg_operand  180    7 / 185       none       none       27 / 14    1 / 86
u_frame.u_col.u_cg_pair     30     6 / 186       none       none       36 / 6     1 / 88
u_frame.u_col.u_cg_sum      220    16 / 176      none       none       3 / 26     1 / 85
u_frame.u_lv0.u_cg          71     124 / 68      none       none       0 / 59     4 / 5
u_frame.u_lv1.u_cg          71     128 / 64      none       none       0 / 63     73 / 3
u_frame.u_mb0.u_cg          37     120 / 72      none       none       0 / 53     4 / 5
u_frame.u_mb1.u_cg          37     116 / 76      none       none       0 / 52     4 / 3
u_frame.u_rc.u_cg           69     120 / 72      none       none       0 / 57     33 / 2
u_frame.u_row.u_cg_buffer   32     34 / 158      none       none       1 / 19     none (waived)
u_frame.u_row.u_cg_hold     39     20 / 172      none       none       9 / 25     none (waived)
u_frame.u_row.u_cg_operand  148    17 / 175      none       none       3 / 15     1 / 88
u_frame.u_row.u_cg_pair     22     12 / 180      none       none       30 / 11    1 / 86
u_frame.u_row.u_cg_sum      188    9 / 183       none       none       9 / 8      1 / 91
u_frame.u_store.u_cg_held   96     38 / 154      none       none       12 / 20    none (waived)
u_frame.u_tr.u_cg           23     129 / 63      none       none       0 / 61     5 / 6
u_input.u_cg_entry0         41     83 / 109      none       none       1 / 76     none (waived)
u_input.u_cg_entry1         41     24 / 168      none       none       0 / 21     none (waived)
u_input.u_cg_write          56     26 / 166      none       none       0 / 22     none (waived)
u_readout.u_cg              112    161 / 31      none       none       0 / 91     4 / 21
u_readout.u_cg_queue        18     42 / 150      none       none       0 / 33     none (waived)
==========================  =====  ============  =========  =========  =========  =============

Every stuck-at-0 fault is detected on the ECO copy, most in the first
pattern. The latest first detections are ``u_frame.u_cg_port`` stuck at 1
(pattern 88, one pattern of 96), ``u_ctrl.u_cg`` stuck at 1 (pattern 87, two)
and ``u_frame.u_lv1.u_cg`` stuck at 1 (pattern 73, three). Each shows in one
or two bits only, and needs a state that the function never reaches. The
port gate's fault, for example, shows in ``u_frame.mb_wen[0]``, which the
closed gate holds at 1 while ``mb_men``, which is in its enable, is clear.

The 17 undetected faults are all stuck-at-1, and each is listed in
``signoff/capture_waivers.txt``. The flops behind these gates load only
under their own enable, which implies the gate's (``if (sums_ready) hold[u]
<= ...`` under a gate enabled by ``sums_ready``). A gate stuck open therefore
changes no flop. It costs power and no test can see it. The decision's gate
is the same case: with its enable low every valid flag is 0 and shifts in 0,
and every other flop behind it loads only under a valid flag, ``in_valid`` or
``pic_close``. Their enables were 0 in 27 to 172 pulses each, so capture does
set them, and none of the 17 needs an SRAM output or a synchronizer to
explain it.

Release 3.2's netlist detects none of the 100 faults, as expected with every
gate open in capture.

Short form and the window check
-------------------------------

CI runs ``make capture-placed``: the short form (four gates, eight faults, 24
patterns) on the placed netlist. No placed netlist of the new synthesis
(test enable ``scan_en`` alone) existed yet, so it ran on the placed netlist
of release 3.2's synthesis (written from run R41's ``3_place.odb``) and on a
copy with pin A of its ``_32009_`` (``sg13g2_or2_1``) moved to ``scan_en``::

    placed, as written:  0 of 8 faults detected, 8 not detected (0 waived), 0 not run
                         run time: fault-free 7 s, 8 faulty runs 67 s on 1 jobs, total 77 s
                         CAPTURE TEST FAIL
    placed, A moved:     8 of 8 faults detected, 0 not detected (0 waived), 0 not run
                         run time: fault-free 7 s, 8 faulty runs 57 s on 1 jobs, total 65 s
                         CAPTURE TEST PASS

``make capture-window-check`` runs the fault-free bench with the window
broken in two ways, and requires each run to fail with the window's error.
It took 8 seconds:

=======================================  ====================================
bad input                                result
=======================================  ====================================
``+late_input``: ``pp_data[0]`` toggled  error at every capture pulse, exit 1
between the launch and capture pulses
``+early_compare``: ``scan_out`` read    error at the first read after every
40 ns after the capture pulse            capture pulse, exit 1
no netlist at ``CAPTURE_NETLIST``        ``CAPTURE TEST FAIL``, no table
=======================================  ====================================

The first error of each run::

    capture window: an input changed at 40354.521 ns, less than 56.336 ns before the launch
    pulse at 40351.000 ns (capture)
    capture window: scan_out read at 40398.042 ns with scan_en 1, 40.000 ns after the capture pulse

Not covered
-----------

* Faults in the enable logic other than the GATE pin, on the SCE and CLK
  pins, and at the stem of the 25 enable nets with more than one load.
* Delay faults. The simulation has no delays, so the 7.042 ns between launch
  and capture is stimulus only. The ``capture`` mode of the constraints times
  those paths.
* The ``ring_clk`` domain in capture, and every output but ``scan_out``.
* The 17 waived faults were shown redundant here by reading the RTL. Run R48
  later proved each with the equivalence checker.
* Three detectable faults are first detected after pattern 70 and by at most
  three patterns. Another seed may need more than 96 patterns.
* The ECO's real netlist. The after case ran on a development copy. The
  ECO's routed netlist of run R46 turned out to be that copy byte for byte
  (SHA-256 6571e63e...), and ``make capture-test`` on it in R46's working
  build gave the same table (83 detected, 17 waived, 570 s on four jobs).
