// Cut the datapath and the tck logic, whose outputs then take any value
--blackboxed-module acq_control
--blackboxed-module acq_lane
--blackboxed-module acq_recombine
--blackboxed-module acq_accumulate
--blackboxed-module acq_peak_search
--blackboxed-module acq_band_mean
--blackboxed-module acq_front_radix4
--blackboxed-module acq_mbist
--blackboxed-module acq_scan_compare
--blackboxed-module acq_wrapper_port
rtl/*.sv
acq_formal_cells.sv
acq_mutant_checks.sv
