Hold and setup endpoints of release 1.0
=======================================

The 10 worst hold endpoints of each mode at the fast corner and the 10 worst
setup endpoints at the slow corner, slack in ns, from ``make timing-reports``
on the layout of runs 23 and 24 with sign-off run 23's parasitics (the same
layout as the release run's, byte for byte). The sessions matched sign-off's
worst slack of every mode and corner within 0.0 ps. The full reports, with
startpoints, clock latencies, data delays, places and causes, are built into
``build/reports/timing/MODE_hold.txt`` and ``MODE_setup.txt``; the causes are
summed up in runs/closure_run23.rst, and the supply drop maps are
``runs/pictures/ir_func_VSS_run23.png`` and ``ir_shift_VSS_run23.png``.

func, hold at the fast corner:

::

     1   0.0459  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[3]
     2   0.0585  hold     gen_slice[1].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[59]
     3   0.0665  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[2]
     4   0.0667  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[2]
     5   0.0731  hold     gen_slice[1].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[59]
     6   0.0740  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[57]
     7   0.0749  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[53]
     8   0.0775  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[8]
     9   0.0778  hold     gen_slice[0].u_slice.u_lines.gen_line[1].u_line_buffer.u_macro/A_DIN[38]
    10   0.0809  hold     gen_slice[0].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[22]

func, setup at the slow corner:

::

     1   0.1874  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[25]$_DFF_P_/D
     2   0.1958  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[2]$_DFF_P_/D
     3   0.2047  setup    gen_slice[2].u_slice.u_lines.gen_line[1].u_line_buffer.read_data[12]$_DFF_P_/D
     4   0.2074  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[55]$_DFF_P_/D
     5   0.2252  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[26]$_DFF_P_/D
     6   0.2323  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[23]$_DFF_P_/D
     7   0.2403  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[29]$_DFF_P_/D
     8   0.2410  setup    gen_slice[0].u_slice.u_lines.gen_line[3].u_line_buffer.read_data[30]$_DFF_P_/D
     9   0.2545  setup    gen_slice[0].u_slice.u_lines.gen_line[2].u_line_buffer.read_data[1]$_DFF_P_/D
    10   0.2557  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[17]$_DFF_P_/D

mbist, hold at the fast corner:

::

     1   0.0459  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[3]
     2   0.0585  hold     gen_slice[1].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[59]
     3   0.0665  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[2]
     4   0.0667  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[2]
     5   0.0731  hold     gen_slice[1].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[59]
     6   0.0740  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[57]
     7   0.0749  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[53]
     8   0.0775  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[8]
     9   0.0778  hold     gen_slice[0].u_slice.u_lines.gen_line[1].u_line_buffer.u_macro/A_DIN[38]
    10   0.0809  hold     gen_slice[0].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[22]

mbist, setup at the slow corner:

::

     1   0.1874  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[25]$_DFF_P_/D
     2   0.1958  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[2]$_DFF_P_/D
     3   0.2047  setup    gen_slice[2].u_slice.u_lines.gen_line[1].u_line_buffer.read_data[12]$_DFF_P_/D
     4   0.2074  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[55]$_DFF_P_/D
     5   0.2252  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[26]$_DFF_P_/D
     6   0.2323  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[23]$_DFF_P_/D
     7   0.2403  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[29]$_DFF_P_/D
     8   0.2410  setup    gen_slice[0].u_slice.u_lines.gen_line[3].u_line_buffer.read_data[30]$_DFF_P_/D
     9   0.2545  setup    gen_slice[0].u_slice.u_lines.gen_line[2].u_line_buffer.read_data[1]$_DFF_P_/D
    10   0.2557  setup    gen_slice[2].u_slice.u_lines.gen_line[0].u_line_buffer.read_data[17]$_DFF_P_/D

shift, hold at the fast corner:

::

     1   0.0459  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[3]
     2   0.0585  hold     gen_slice[1].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[59]
     3   0.0665  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[2]
     4   0.0668  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[2]
     5   0.0731  hold     gen_slice[1].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[59]
     6   0.0740  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[57]
     7   0.0749  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[53]
     8   0.0750  hold     gen_slice[1].u_slice.u_entropy.window[121]$_DFFE_PP0P_/SCD
     9   0.0769  hold     u_config.request$_DFF_PP0_/SCD
    10   0.0774  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[8]

shift, setup at the slow corner:

::

     1   1.3787  recovery u_test.tdo$_DFF_NP0_/RESET_B
     2   1.6340  setup    gen_slice[0].u_slice.u_entropy.size_state[27]$_DFFE_PP0P_/D
     3   1.6964  setup    gen_slice[0].u_slice.u_entropy.size_state[15]$_DFFE_PP0P_/D
     4   1.7760  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[18]$_DFF_PP0_/D
     5   1.7878  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[17]$_DFF_PP0_/D
     6   1.8228  setup    gen_slice[0].u_slice.u_entropy.size_state[17]$_DFFE_PP0P_/D
     7   1.8422  setup    gen_slice[0].u_slice.u_entropy.size_state[26]$_DFFE_PP0P_/D
     8   1.8646  setup    gen_slice[0].u_slice.u_entropy.size_state[0]$_DFFE_PP0P_/D
     9   1.8862  setup    gen_slice[0].u_slice.u_entropy.size_state[12]$_DFFE_PP0P_/D
    10   1.8934  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[16]$_DFF_PP0_/D

capture, hold at the fast corner:

::

     1   0.0459  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[3]
     2   0.0585  hold     gen_slice[1].u_slice.u_lines.gen_line[3].u_line_buffer.u_macro/A_DIN[59]
     3   0.0665  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[2]
     4   0.0667  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[2]
     5   0.0731  hold     gen_slice[1].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[59]
     6   0.0740  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[57]
     7   0.0749  hold     gen_slice[1].u_slice.u_lines.gen_line[0].u_line_buffer.u_macro/A_DIN[53]
     8   0.0750  hold     gen_slice[1].u_slice.u_entropy.window[121]$_DFFE_PP0P_/SCD
     9   0.0769  hold     u_config.request$_DFF_PP0_/SCD
    10   0.0774  hold     gen_slice[2].u_slice.u_lines.gen_line[2].u_line_buffer.u_macro/A_DIN[8]

capture, setup at the slow corner:

::

     1   1.3787  recovery u_test.tdo$_DFF_NP0_/RESET_B
     2   1.6338  setup    gen_slice[0].u_slice.u_entropy.size_state[27]$_DFFE_PP0P_/D
     3   1.6962  setup    gen_slice[0].u_slice.u_entropy.size_state[15]$_DFFE_PP0P_/D
     4   1.7759  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[18]$_DFF_PP0_/D
     5   1.7876  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[17]$_DFF_PP0_/D
     6   1.8228  setup    gen_slice[0].u_slice.u_entropy.size_state[17]$_DFFE_PP0P_/D
     7   1.8422  setup    gen_slice[0].u_slice.u_entropy.size_state[26]$_DFFE_PP0P_/D
     8   1.8646  setup    gen_slice[0].u_slice.u_entropy.size_state[0]$_DFFE_PP0P_/D
     9   1.8862  setup    gen_slice[0].u_slice.u_entropy.size_state[12]$_DFFE_PP0P_/D
    10   1.8932  setup    gen_slice[0].u_slice.u_rate_control.floor_gap[16]$_DFF_PP0_/D

