tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/psb_ref_model.sv
tb/psb_channel_model.sv
tb/laumontite_psb_tb.sv
