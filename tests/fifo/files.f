rtl/common/async_fifo.sv
rtl/common/sync_bit.sv
rtl/common/clock_gate.sv
rtl/common/reset_sync.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv
tests/fifo/fifo_tb.sv
