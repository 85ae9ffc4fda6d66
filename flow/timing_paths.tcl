# Named paths of the placed timing report
# Each entry is a name and report_checks options whose values are patterns of ports, pins or
# instances. The patterns follow the RTL's instance names, so change them when a unit is renamed.
set timing_paths {
    sram_read       {-through {*u_macro/A_DOUT*}}
    history_read    {-from {*u_history.*}}
    metric_sum      {-from {*u_history.*} -to {*u_combiner.metric*}}
    metric          {-to {*u_combiner.metric*/D}}
    lock_current    {-to {*u_lock.current*/D}}
    sram_inputs     {-to {*u_macro/A_*}}
    noise_average   {-from {*u_detector.average*} -to {*u_detector.average*}}
    multiplier      {-to {*u_detector.product*}}
    sample_stream   {-from {s_axis_*}}
    sample_ready    {-to {s_axis_tready}}
    report_stream   {-to {m_axis_*}}
    report_ready    {-from {m_axis_tready}}
    bist_inputs     {-from {bist_*}}
    bist_rdata      {-to {bist_rdata*}}
    scan_outputs    {-to {scan_out*}}
}
