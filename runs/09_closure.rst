Run 09: closure at the frozen outline, flow timed as sign-off times
====================================================================

A fresh clone of commit 9e61792, beside the locked limits, ran ``make signoff
SIGNOFF_FLAGS=--record`` with an empty build folder. The RTL is the frozen one
of commit 7fbed3d. The run changed the flow's timing, repair, placement of the
capture registers and fill, and took the layout to GDS and through the full
sign-off. It then ran the project's own checks, the hand-off views, the drop
under a chip grid and the mutant proofs, and all of them passed.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 327 s
    PASS  lvs          10 of 10 items passed, 391 s
    OPEN  drc          3 of 4 items passed, 1196 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN hsync (not signed off): 28 passed; open: drc; not applicable: frozen,
    rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, not PASS. The kit's density rules run from this
run on, and their global TopMetal2 rule cannot pass while TopMetal2 is left
free for the chip: the block has no TopMetal2 shape at all. That one item
stands in ``signoff/pending``. Every other check passed, ``lock`` and the
die-area goal among them, and every other density rule passed with the fill.

Flow against sign-off
---------------------

Sign-off extracts the slow corner at 1.12 times the nominal capacitance and the
fast corner at 0.88 times, takes the technology LEF's resistance for every cut,
and reads the SDC on the extracted layout, so that the port budgets count from
the extracted clock tree. The flow had used one nominal extraction for both
corners. It also extracted with about half of sign-off's cut resistance, since
the database does not keep the LEF's value, and it read the SDC before the
parasitics. A clock net of run 08 (``clknet_3_2_0_clk``) extracted at 595 ohm in
the flow and 1,047 ohm at sign-off, with the same capacitance.

The fix sets each corner's capacitance in every estimate and on every extracted
SPEF, sets the LEF's cut resistance before each extraction, and reads the SDC
again on the parasitics. The platform's estimate values are kept otherwise: with
the LEF's 20 ohm a cut in the estimates too, routes estimated 0.7 ns worse than
they extracted. Repair after routing now runs in rounds on these parasitics, and
global routing judges setup after its slew repair, which had cost up to 0.4 ns
unnoticed.

The tables compare the flow's slack with sign-off's at the 20 worst endpoints
of each check, in mode func, as ``scripts/correlate_timing.py`` writes them.
The aim is 30 ps or 5% of the data path's delay, whichever is larger. On the
final DEF of run 08, timed the old way:

::

    setup at slow_1p08V_125C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_sram0.u_macro/A_DIN[13]                                        0.468     0.980    0.512   5.722  0.286  over
    g_lane[1].u_combiner.metric[12]$_DFF_PP0_/D                      0.496     0.730    0.234   5.351  0.268
    g_lane[1].u_combiner.metric[13]$_DFF_PP0_/D                      0.529     0.765    0.236   5.323  0.266
    g_lane[1].u_combiner.metric[11]$_DFF_PP0_/D                      0.642     0.874    0.232   5.210  0.260
    u_sram2.u_macro/A_DIN[30]                                        0.644     1.139    0.496   5.458  0.273  over
    u_lock.current[11]$_DFFE_PP0P_/D                                 0.672     0.717    0.045   5.434  0.272
    u_sram1.u_macro/A_DIN[55]                                        0.678     1.161    0.484   5.482  0.274  over
    u_lock.current[10]$_DFFE_PP0P_/D                                 0.688     0.732    0.044   5.435  0.272
    u_sram2.u_macro/A_MEN                                            0.689     1.007    0.319   4.229  0.211  over
    u_lock.current[15]$_DFFE_PP0P_/D                                 0.695     0.736    0.042   5.417  0.271
    u_lock.current[9]$_DFFE_PP0P_/D                                  0.697     0.741    0.044   5.415  0.271
    g_lane[0].u_combiner.metric[12]$_DFF_PP0_/D                      0.697     0.884    0.187   5.293  0.265
    u_lock.current[13]$_DFFE_PP0P_/D                                 0.707     0.754    0.047   5.410  0.270
    u_lock.current[14]$_DFFE_PP0P_/D                                 0.728     0.772    0.044   5.398  0.270
    g_lane[0].u_combiner.metric[13]$_DFF_PP0_/D                      0.740     0.926    0.186   5.256  0.263
    u_lock.current[21]$_DFFE_PP0P_/D                                 0.740     0.779    0.038   5.389  0.269
    u_lock.current[12]$_DFFE_PP0P_/D                                 0.757     0.794    0.037   5.366  0.268
    u_lock.current[7]$_DFFE_PP0P_/D                                  0.766     0.802    0.037   5.367  0.268
    g_lane[1].u_combiner.metric[10]$_DFF_PP0_/D                      0.768     1.001    0.233   5.092  0.255
    u_lock.current[8]$_DFFE_PP0P_/D                                  0.778     0.816    0.038   5.375  0.269
    gap flow minus sign-off: mean 0.177, least 0.037, most 0.512 ns

    hold at fast_1p32V_m40C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_bist.select[2]$_DFF_PP0_/D                                     0.028     0.061    0.033   0.077  0.030  over
    u_bist.write_data[21]$_DFF_PP0_/D                                0.033     0.051    0.018   0.065  0.030
    u_bist.write_data[17]$_DFF_PP0_/D                                0.037     0.057    0.020   0.069  0.030
    u_bist.write_data[37]$_DFF_PP0_/D                                0.040     0.060    0.020   0.071  0.030
    u_bist.select[0]$_DFF_PP0_/D                                     0.042     0.068    0.026   0.079  0.030
    u_bist.write_data[9]$_DFF_PP0_/D                                 0.043     0.061    0.018   0.072  0.030
    u_bist.write_data[13]$_DFF_PP0_/D                                0.043     0.061    0.018   0.072  0.030
    u_bist.write_data[49]$_DFF_PP0_/D                                0.045     0.059    0.014   0.064  0.030
    u_bist.write_data[25]$_DFF_PP0_/D                                0.047     0.064    0.016   0.075  0.030
    u_sram6.read_data[22]$_DFF_PP0_/SCD                              0.049     0.066    0.017   0.089  0.030
    u_bist.write_data[45]$_DFF_PP0_/D                                0.051     0.069    0.018   0.078  0.030
    u_bist.address[6]$_DFF_PP0_/SCD                                  0.053     0.067    0.014   0.075  0.030
    u_bist.write_data[52]$_DFF_PP0_/D                                0.053     0.073    0.020   0.082  0.030
    u_bist.write_data[27]$_DFF_PP0_/D                                0.062     0.074    0.012   0.086  0.030
    u_bist.write_data[11]$_DFF_PP0_/D                                0.062     0.074    0.012   0.087  0.030
    u_bist.write_data[47]$_DFF_PP0_/D                                0.064     0.083    0.019   0.102  0.030
    u_bist.write_data[26]$_DFF_PP0_/D                                0.064     0.079    0.015   0.100  0.030
    u_bist.write_data[43]$_DFF_PP0_/D                                0.064     0.075    0.011   0.086  0.030
    u_bist.write_data[51]$_DFF_PP0_/D                                0.065     0.077    0.012   0.090  0.030
    u_bist.write_data[54]$_DFF_PP0_/D                                0.065     0.078    0.013   0.091  0.030
    gap flow minus sign-off: mean 0.017, least 0.011, most 0.033 ns

    correlate_timing: 5 endpoints over the aim, 0 absent from the flow's list

The same DEF, timed the new way (extracted again with the LEF's cut resistance):

::

    setup at slow_1p08V_125C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_sram0.u_macro/A_DIN[13]                                        0.468     0.434   -0.034   6.222  0.311
    g_lane[1].u_combiner.metric[12]$_DFF_PP0_/D                      0.496     0.426   -0.070   5.628  0.281
    g_lane[1].u_combiner.metric[13]$_DFF_PP0_/D                      0.529     0.458   -0.070   5.601  0.280
    g_lane[1].u_combiner.metric[11]$_DFF_PP0_/D                      0.642     0.574   -0.068   5.483  0.274
    u_sram2.u_macro/A_DIN[30]                                        0.644     0.633   -0.011   5.877  0.294
    u_lock.current[11]$_DFFE_PP0P_/D                                 0.672     0.593   -0.079   5.548  0.277
    u_sram1.u_macro/A_DIN[55]                                        0.678     0.672   -0.006   5.934  0.297
    u_lock.current[10]$_DFFE_PP0P_/D                                 0.688     0.609   -0.079   5.548  0.277
    u_sram2.u_macro/A_MEN                                            0.689     0.652   -0.037   4.497  0.225
    u_lock.current[15]$_DFFE_PP0P_/D                                 0.695     0.618   -0.077   5.527  0.276
    u_lock.current[9]$_DFFE_PP0P_/D                                  0.697     0.620   -0.077   5.527  0.276
    g_lane[0].u_combiner.metric[12]$_DFF_PP0_/D                      0.697     0.634   -0.063   5.501  0.275
    u_lock.current[13]$_DFFE_PP0P_/D                                 0.707     0.631   -0.076   5.524  0.276
    u_lock.current[14]$_DFFE_PP0P_/D                                 0.728     0.651   -0.077   5.510  0.276
    g_lane[0].u_combiner.metric[13]$_DFF_PP0_/D                      0.740     0.675   -0.065   5.465  0.273
    u_lock.current[21]$_DFFE_PP0P_/D                                 0.740     0.664   -0.077   5.496  0.275
    u_lock.current[12]$_DFFE_PP0P_/D                                 0.757     0.676   -0.082   5.476  0.274
    u_lock.current[7]$_DFFE_PP0P_/D                                  0.766     0.689   -0.076   5.472  0.274
    g_lane[1].u_combiner.metric[10]$_DFF_PP0_/D                      0.768     0.700   -0.068   5.365  0.268
    u_lock.current[8]$_DFFE_PP0P_/D                                  0.778     0.702   -0.076   5.480  0.274
    gap flow minus sign-off: mean -0.063, least -0.082, most -0.006 ns

    hold at fast_1p32V_m40C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_bist.select[2]$_DFF_PP0_/D                                     0.028     0.029    0.002   0.073  0.030
    u_bist.write_data[21]$_DFF_PP0_/D                                0.033     0.034    0.001   0.062  0.030
    u_bist.write_data[17]$_DFF_PP0_/D                                0.037     0.040    0.003   0.065  0.030
    u_bist.write_data[37]$_DFF_PP0_/D                                0.040     0.043    0.002   0.067  0.030
    u_bist.select[0]$_DFF_PP0_/D                                     0.042     0.044    0.002   0.075  0.030
    u_bist.write_data[9]$_DFF_PP0_/D                                 0.043     0.045    0.002   0.069  0.030
    u_bist.write_data[13]$_DFF_PP0_/D                                0.043     0.044    0.001   0.068  0.030
    u_bist.write_data[49]$_DFF_PP0_/D                                0.045     0.047    0.002   0.061  0.030
    u_bist.write_data[25]$_DFF_PP0_/D                                0.047     0.049    0.002   0.072  0.030
    u_sram6.read_data[22]$_DFF_PP0_/SCD                              0.049     0.048   -0.001   0.089  0.030
    u_bist.write_data[45]$_DFF_PP0_/D                                0.051     0.052    0.001   0.074  0.030
    u_bist.address[6]$_DFF_PP0_/SCD                                  0.053     0.054    0.002   0.071  0.030
    u_bist.write_data[52]$_DFF_PP0_/D                                0.053     0.054    0.002   0.078  0.030
    u_bist.write_data[27]$_DFF_PP0_/D                                0.062     0.065    0.002   0.085  0.030
    u_bist.write_data[11]$_DFF_PP0_/D                                0.062     0.064    0.001   0.085  0.030
    u_bist.write_data[47]$_DFF_PP0_/D                                0.064     0.067    0.004   0.099  0.030
    u_bist.write_data[26]$_DFF_PP0_/D                                0.064     0.066    0.002   0.097  0.030
    u_bist.write_data[43]$_DFF_PP0_/D                                0.064     0.066    0.001   0.085  0.030
    u_bist.write_data[51]$_DFF_PP0_/D                                0.065     0.067    0.003   0.088  0.030
    u_bist.write_data[54]$_DFF_PP0_/D                                0.065     0.067    0.002   0.089  0.030
    gap flow minus sign-off: mean 0.002, least -0.001, most 0.004 ns

    correlate_timing: 0 endpoints over the aim, 0 absent from the flow's list

On the final DEF of this run (``make correlation``):

::

    setup at slow_1p08V_125C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_report.m_axis_tdata[26]$_DFF_PP0_/D                            0.723     0.605   -0.119   2.570  0.129
    u_report.m_axis_tdata[15]$_DFF_PP0_/D                            0.761     0.656   -0.104   2.523  0.126
    u_report.m_axis_tdata[46]$_DFF_PP0_/D                            0.766     0.668   -0.099   2.512  0.126
    u_report.m_axis_tdata[27]$_DFF_PP0_/D                            0.773     0.672   -0.101   2.508  0.125
    u_report.m_axis_tdata[45]$_DFF_PP0_/D                            0.776     0.676   -0.100   2.503  0.125
    u_sram1.u_macro/A_MEN                                            0.787     0.635   -0.153   4.706  0.235
    g_lane[1].u_combiner.metric[12]$_DFF_PP0_/D                      0.808     0.715   -0.093   5.587  0.279
    g_lane[0].u_combiner.metric[12]$_DFF_PP0_/D                      0.808     0.680   -0.128   5.411  0.271
    g_lane[1].u_combiner.metric[13]$_DFF_PP0_/D                      0.844     0.752   -0.092   5.543  0.277
    g_lane[0].u_combiner.metric[13]$_DFF_PP0_/D                      0.862     0.737   -0.125   5.371  0.269
    u_report.hold$_DFF_PP0_/D                                        0.864     0.808   -0.056   2.336  0.117
    u_sram2.u_macro/A_MEN                                            0.881     0.840   -0.041   4.607  0.230
    u_report.m_axis_tdata[8]$_DFF_PP0_/D                             0.900     0.771   -0.130   5.364  0.268
    u_swap.data_low[5]$_DFFE_PP0P_/D                                 0.901     0.700   -0.201   5.541  0.277
    u_detector.product[21]$_DFFE_PP0P_/D                             0.923     0.788   -0.135   5.326  0.266
    g_lane[1].u_combiner.metric[11]$_DFF_PP0_/D                      0.931     0.839   -0.093   5.456  0.273
    u_input.s0_data[9]$_DFFE_PP0P_/D                                 0.945     0.864   -0.081   2.738  0.137
    u_report.m_axis_tdata[23]$_DFF_PP0_/D                            0.951     0.846   -0.105   2.328  0.116
    u_input.s0_data[8]$_DFFE_PP0P_/D                                 0.952     0.870   -0.082   2.734  0.137
    u_input.s0_data[16]$_DFFE_PP0P_/D                                0.953     0.871   -0.082   2.727  0.136
    gap flow minus sign-off: mean -0.106, least -0.201, most -0.041 ns

    hold at fast_1p32V_m40C, mode func: 20 worst endpoints by sign-off
    endpoint                                                      sign-off      flow      gap   delay    aim
    u_history.g_bank[0].g_entry[3].value[27]$_DFF_PP0_/SCD           0.062     0.064    0.002   0.001  0.030
    u_history.g_bank[0].g_entry[7].value[28]$_DFF_PP0_/SCD           0.063     0.065    0.003   0.001  0.030
    u_history.g_bank[1].g_entry[3].value[35]$_DFF_PP0_/SCD           0.063     0.062   -0.001   0.001  0.030
    u_history.g_bank[0].g_entry[2].value[17]$_DFF_PP0_/SCD           0.063     0.068    0.004   0.001  0.030
    u_history.g_bank[0].g_entry[0].value[27]$_DFF_PP0_/SCD           0.065     0.067    0.002   0.001  0.030
    u_history.g_bank[0].g_entry[14].value[21]$_DFF_PP0_/SCD          0.065     0.068    0.003   0.000  0.030
    u_history.g_bank[0].g_entry[6].value[5]$_DFF_PP0_/SCD            0.066     0.070    0.003   0.001  0.030
    u_history.g_bank[0].g_entry[7].value[18]$_DFF_PP0_/SCD           0.066     0.068    0.002   0.001  0.030
    u_history.g_bank[1].g_entry[4].value[25]$_DFF_PP0_/SCD           0.068     0.069    0.001   0.001  0.030
    u_swap.address_q[28]$_DFFE_PP0P_/SCD                             0.069     0.066   -0.003   0.000  0.030
    u_history.g_bank[0].g_entry[18].value[26]$_DFF_PP0_/SCD          0.071     0.075    0.003   0.001  0.030
    u_swap.data_top[6]$_DFFE_PP0P_/SCD                               0.072     0.073    0.002   0.001  0.030
    u_history.g_bank[0].g_entry[18].value[18]$_DFF_PP0_/SCD          0.076     0.079    0.003   0.001  0.030
    u_swap.data_low[336]$_DFFE_PP0P_/SCD                             0.077     0.078    0.001   0.000  0.030
    u_history.g_bank[0].g_entry[17].value[20]$_DFF_PP0_/SCD          0.077     0.082    0.005   0.001  0.030
    u_history.g_bank[1].g_entry[12].value[5]$_DFF_PP0_/SCD           0.078     0.078   -0.000   0.001  0.030
    u_swap.turns_next[19]$_DFFE_PP0P_/SCD                            0.079     0.078   -0.000   0.001  0.030
    g_lane[1].u_combiner.metric[12]$_DFF_PP0_/SCD                    0.080     0.077   -0.003   0.001  0.030
    u_history.g_bank[0].g_entry[10].value[26]$_DFF_PP0_/SCD          0.080     0.080   -0.000   0.000  0.030
    g_lane[1].u_combiner.metric[6]$_DFF_PP0_/SCD                     0.080     0.078   -0.003   0.001  0.030
    gap flow minus sign-off: mean 0.001, least -0.003, most 0.005 ns

    correlate_timing: 0 endpoints over the aim, 0 absent from the flow's list

Every endpoint now lies within the aim. Hold agrees to 5 ps. Setup is read
0.04 to 0.20 ns worse by the flow. Most of that is the metal fill, which the
flow's extraction counts and sign-off's does not. Before fill the flow read
0.670 ns at slow and after it 0.605 ns, while sign-off read 0.723 ns on both
(runs of ``signoff run --only slack`` on the same layout with and without fill).
The rest, about 0.05 ns, was there before fill too. Both extract with the same
rules, but with different engines, and this part was not traced further.

SRAM input buses
----------------

The worst stage into an input of SRAMs 0 to 3 was an ``sg13g2_inv_1`` driving
134 fF, at 1.10 ns (``make sram-inputs`` on run 08's layout, read with each
corner's capacitance). Such stages were allowed by the 1 ns slew target and
hidden by the nominal extraction. They are not confined to the north street:
the worst came from the BIST multiplexers in the south half.

A wire-length limit of 500 um in the repairs after placement and the tree was
tried first and judged after routing. It cost 0.18 ns of setup in the flow
(0.691 to 0.513 ns) and left a worst stage of 1.23 ns, so it was dropped. The
slew target of the repairs is now 0.63 ns (75% below the library's 2.5 ns),
close to the SRAM inputs' own 0.595 ns, and the first repair round after routing
repairs slew on the extracted wires. The worst stage into SRAMs 0 to 3 is now
0.73 ns, ``load_slew11605`` (``sg13g2_buf_2``, 182 fF) into ``A_DIN[8]``.

=====================================  ==================  ==================
Figure                                 Run 08              Run 09
=====================================  ==================  ==================
Slowest stage into SRAMs 0 to 3 (ns)   1.10                0.73
Setup slack at sign-off, slow (ns)     0.468 (SRAM 0 DIN)  0.723 (input path)
Cell area (um2)                        725,230             746,751
=====================================  ==================  ==================

The setup slack is above run 06's 0.645 ns. The worst path is now
``m_axis_tready`` into the report output register ``m_axis_tdata[26]``, a port
path, and no SRAM path is among the 20 worst.

Hold
----

With the corners extracted as sign-off does, the flow's hold figure agrees
with sign-off's to 5 ps. The margin that repair keeps after routing was raised
from 0.03 to 0.04 ns, so that a sign-off figure a few picoseconds below the
flow's still clears 0.03 ns. Sign-off's worst hold slack is 0.062 ns at fast
and 0.266 ns at slow, in both modes. The ``bist_sel[2]`` path into
``u_bist.select[2]`` went from 0.028 ns to 0.139 ns at fast, in both modes.

Congestion
----------

Run 08's worst overflow after the south centre lay at the east edge beside
SRAM 3. The nets that crossed it were the inputs of 18 of SRAM 1's read-data
registers, which timing-driven placement had put south of SRAM 3, so that their
wires from SRAM 1's pins ran round SRAM 3. The placement now puts any read-data
register of SRAMs 0, 1 and 5 that lands outside its strip back below its
``A_DOUT`` pin (36 in this run). ``scripts/congestion_tiles.py`` on run 08's and
this run's global route:

::

    766 edges over capacity, overflow 1059 tracks: horizontal 228, vertical 831
          x (um)       y (um)  direction  tracks  nets crossing
      800-900      300-400     Vertical      133  _N_ 482, netN 373, u_history 159, port_inner_N 101
      900-1000     300-400     Vertical      130  _N_ 466, netN 348, u_history 228, port_inner_N 192
     1800-1900     900-1000    Vertical       89  netN 361, _N_ 12, clknet_N_N__f_clk 11

::

    726 edges over capacity, overflow 859 tracks: horizontal 237, vertical 622
          x (um)       y (um)  direction  tracks  nets crossing
      800-900      300-400     Vertical      116  netN 696, _N_ 446, u_history 170, clknet_N_N__f__N_ 74
      900-1000     300-400     Vertical       72  netN 404, _N_ 193, u_history 130, clknet_leaf_N__N_ 34
     1100-1200     300-400     Vertical       51  netN 219, _N_ 162, u_history 104, clknet_N_N__f__N_ 14
     1000-1100     300-400     Vertical       46  netN 163, u_history 149, _N_ 114, clknet_N_N__f__N_ 15
     1000-1100     800-900     Horizontal     45  netN 334, _N_ 118, u_history 43, clknet_N_N__f__N_ 26

The east-edge spot is gone. The ``m_axis_*`` pins span y = 295 to 452 um on the
east edge, in a region that allows 241 to 896 um; they are not near SRAM 3,
and no tile near them is over capacity. What remains lies over the history file
in the south centre (x = 700 to 1200 um, y = 300 to 500 um), where its registers,
clock gates and their local trees cross vertically. That is placement density,
not the floorplan or the pins, and it was left. The overflow counts against the
capacity that the layer adjustments leave (Metal2 0.65, Metal3 0.5), and every
edge over it still has free tracks (real overflow 0). Detailed routing finished
in seconds with no marker, and sign-off's ``routing`` check passed. The total
fell from 1,059 to 859 tracks, but it varies by about 100 tracks between
placements of nearly the same netlist.

Fill
----

The fill stage puts Metal1 to TopMetal1 fill from a run-time copy of the
platform's rules, with shapes down to the kit's 1 um minimum, and the GDS rule
adds Activ fill. The kit's density deck on the GDS of this run:

::

    Activ      Density % = 39.43%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.94%  [Min = 15.00%]
    Metal1     Density % = 42.18%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 35.30%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 35.91%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 43.62%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 49.60%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 37.78%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Metal5 reached its minimum only with fill over the SRAMs, whose layouts have
no Metal5, and Metal2 clears it by 0.3 points. The 800 um window rules pass on
every layer.

Figures
-------

=====================================  ========  =========
Figure                                 Run 08    Run 09
=====================================  ========  =========
Setup slack, func, slow (ns)           0.468     0.723
Setup slack, shift, slow (ns)          22.87     22.59
Hold slack, fast, func and shift (ns)  0.028     0.062
Hold slack, slow (ns)                  0.194     0.266
Flow's final setup, slow (ns)          0.717     0.605
Flow's final hold, fast (ns)           0.051     0.062
Overflow against adjusted capacity     1,059     859
Cell area (um2)                        725,230   746,751
Cells placed                           43,199    45,866
Power on the workload (mW)             45.4      44.8
IR drop, TopMetal1 fed (mV)            0.53      0.60
DRC markers                            0         1 (TM2.c)
Mutants caught, all                    29 of 30  29 of 30
Mutants caught, control                19 of 20  20 of 20
=====================================  ========  =========

The project's checks on the final layout passed: scan shift with every flop's
position checked (10,172 shift edges), the four-state run, the forced hold,
the targets (starting utilization 0.5596, history file 161,763 um2 by cone,
worst read-path slack 0.680 ns at slow on the flow's extraction), the hand-off
views with the scan order, the drop under a chip grid (1.11 mV at most, for
TopMetal2 straps every 400 um) and the mutant proofs.

Not run or not met
------------------

* The global TopMetal2 density (TM2.c) is not met and stays pending, as above.
* ``make views-check-bad``, ``make checks-bad``, ``make fill-bad`` and
  ``make chip-grid-ir-bad`` were not part of this run.
* The last 0.05 ns of the setup gap between the flow and sign-off was not traced.
* Sign-off's extraction does not count the metal fill, so no sign-off figure
  includes it. The flow's does, and reads 0.065 ns less setup slack with it.
