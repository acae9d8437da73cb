Decoupling in the rows
----------------------

Each ``sg13g2_decap_4`` holds an ``sg13_lv_nmos`` of W = 0.42 um and an
``sg13_lv_pmos`` of W = 1 um, both of L = 1 um, with the gate on one rail and
source, drain and bulk on the other. ``sg13g2_decap_8`` holds two fingers of
each. These are the kit's KLayout LVS extraction of its cell layouts, and
agree with its CDL. The fill cells hold no device. ``make decap-cap``
simulates the extracted cells in ngspice with the kit's PSP models (sections
``mos_ss``, ``mos_tt`` and ``mos_ff``) at each corner's supply and temperature,
and takes C from the supply current at 1 MHz.

=====================================  ===============  =============  ===============
per cell or for the rows               slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
=====================================  ===============  =============  ===============
``sg13g2_decap_4``, C                  17.07 fF         17.92 fF       18.62 fF
``sg13g2_decap_4``, leakage            0.09 nA          0.33 nA        1.11 nA
``sg13g2_decap_8``, C                  34.13 fF         35.84 fF       37.24 fF
``sg13g2_decap_8``, leakage            0.18 nA          0.66 nA        2.23 nA
rows, C                                2.66 nF          2.79 nF        2.90 nF
rows, leakage                          14.2 uA          51.3 uA        173 uA
=====================================  ===============  =============  ===============

The rows' figures are for the first plan's 32,425 ``sg13g2_decap_4`` and
61,653 ``sg13g2_decap_8`` cells and follow the placed counts
(``make decap-cap DECAP4=N4 DECAP8=N8``). The series resistance, from the
impedance at 100 MHz less the leakage conductance, is
3.4 ohm per ``sg13g2_decap_4`` and 1.7 ohm per ``sg13g2_decap_8``.

This is a device-level simulation without layout parasitics. It leaves out the
n-well junction, the other cells and the wiring of the rails and the grid, which
all add capacitance, and the resistance of the rails, vias and well taps in
series. The leakage is gate tunnelling alone.
