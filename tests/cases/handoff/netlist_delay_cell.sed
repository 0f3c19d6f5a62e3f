0,/sky130_fd_sc_hd__buf_[0-9]* /s//sky130_fd_sc_hd__dlygate4sd3_1 /
