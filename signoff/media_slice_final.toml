# Revision final: the base slice with the randomizer, made as an ECO of the
# routed base layout (make final-slice-route), under the same locked limits
include = "signoff/media_slice.limits.toml"
name = "media_slice-final"
design = "designs/media_slice_final.json"

[[mode]]
name = "func"
sdc = ["constraints/media_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/media_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low"

# spine edge: the routed top's share at each group of pins, from the slice's
# mean clock arrival, as in the constraints

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_opcode*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_last"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_tag*"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_addr*"
modes = ["func"]
input_ns = [0.0, 0.615]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.0, 0.655]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_grant"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.615]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_req"
modes = ["func"]
output_ns = [0.0, 0.695]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_valid"
modes = ["func"]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_data*"
modes = ["func"]
output_ns = [0.0, 0.675]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_tag*"
modes = ["func"]
output_ns = [0.0, 0.665]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_status*"
modes = ["func"]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_last"
modes = ["func"]
output_ns = [0.0, 0.655]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# media edge: the device's 500 ps and the top's strip, from the clock at the
# slice's media_clk pin

[[timing.port]]
name = "media_in_data*"
modes = ["func"]
input_ns = [0.035, 0.755]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_in_valid"
modes = ["func"]
input_ns = [0.03, 0.675]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_out_ready"
modes = ["func"]
input_ns = [0.045, 0.73]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_out_*"
modes = ["func"]
output_ns = [0.0, 0.595]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports carry the budget of the edge they sit on
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/final/slice/synth/media_slice.v"
def = "build/final/slice/7_3_final.def"
gds = "build/final/slice/media_slice.gds"

[power]
workload = "test=workload"
# activity of the sustained table-hit traffic alone, after the table cache is warm
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# resets of the other domain, each through a sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["media_rst_n"]
to = ["u_media_if.u_media_up.meta*"]
reason = "the media reset is seen by the core side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_media_if.u_core_up.meta*"]
reason = "the core reset is seen by the media side through a two-stage synchronizer"

# reset ports into the reset synchronizers of both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "media_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a two-stage reset synchronizer in each domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "media_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the synchronous resets, which the tester holds during shift"

# FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_media_if.u_out_fifo.wr_gray*", "u_media_if.u_out_fifo.rd_gray*", "u_media_if.u_in_fifo.wr_gray*", "u_media_if.u_in_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_media_if.u_out_fifo.g_word*", "u_media_if.u_in_fifo.g_word*"]
reason = "FIFO words are read only behind the synchronized write pointer, which shows them written one read clock earlier at least"

# directed cases of the pipeline model's counterexamples, timed at the ports
[[extra_bench]]
top = "media_slice_hazard_tb"
files = ["build/final/tb/feistel_model.sv", "build/final/tb/media_device.sv", "build/final/tb/media_slice_hazard_tb.sv"]
plusargs = ["+test=spare_select", "+test=fill_response", "+test=fill_response +seed=2", "+test=write_back_start", "+test=gap_move", "+test=unmapped_trigger"]

# the runs of the keys, beside the runs of the design's bench, whose configuration
# run also checks the randomizer's map
[[extra_bench]]
top = "media_slice_tb"
files = ["build/final/tb/feistel_model.sv", "build/final/tb/media_device.sv", "build/final/tb/media_slice_tb.sv"]
plusargs = ["+test=key_registers", "+test=key_write_order", "+test=key_write_refused", "+test=key_write_idle", "+test=key_write_gap_move", "+test=key_restore"]

# The ECO keeps the base layout's pins, their order along the edges, the
# outline, every base cell in its place and the clock tree. The exceptions
# are what the new netlist changes: the base cells that its cones no longer
# use, and the flops and clock gates that it adds to the tree's sinks.
[frozen]
start = "build/slice/6_1_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision final is a functional ECO of the routed base slice in open-site mode: new cells go into free sites only"
# begin of the list written by eco/slice/frozen_except.py
except = [
  "_27491_",
  "_27492_",
  "_27508_",
  "_27509_",
  "_27510_",
  "_27511_",
  "_27514_",
  "_27516_",
  "_27517_",
  "_27647_",
  "_27718_",
  "_28368_",
  "_28531_",
  "_28534_",
  "_28535_",
  "_28536_",
  "_28537_",
  "_28538_",
  "_28539_",
  "_28540_",
  "_28541_",
  "_28542_",
  "_28543_",
  "_28544_",
  "_28545_",
  "_28546_",
  "_28547_",
  "_28548_",
  "_28549_",
  "_28550_",
  "_28556_",
  "_28557_",
  "_28558_",
  "_28562_",
  "_31230_",
  "_32311_",
  "_32312_",
  "_32313_",
  "_32315_",
  "_32320_",
  "_32376_",
  "_32381_",
  "_32382_",
  "_32387_",
  "_32403_",
  "_32414_",
  "_32419_",
  "_32425_",
  "_32426_",
  "_32429_",
  "_32436_",
  "_32437_",
  "_32438_",
  "_32463_",
  "_32472_",
  "_32473_",
  "_32487_",
  "_32488_",
  "_32489_",
  "_32495_",
  "_32500_",
  "_32501_",
  "_32502_",
  "_32514_",
  "_32515_",
  "_32516_",
  "_32517_",
  "_32518_",
  "_32519_",
  "_32520_",
  "_32521_",
  "_32527_",
  "_32530_",
  "_32531_",
  "_32533_",
  "_32534_",
  "_32538_",
  "_32539_",
  "_32540_",
  "_32549_",
  "_32552_",
  "_32553_",
  "_32555_",
  "_32556_",
  "_32557_",
  "_32558_",
  "_32565_",
  "_32567_",
  "_32568_",
  "_32569_",
  "_32570_",
  "_32571_",
  "_32575_",
  "_32576_",
  "_32577_",
  "_32581_",
  "_32582_",
  "_32583_",
  "_32587_",
  "_32588_",
  "_32589_",
  "_33801_",
  "_33802_",
  "_33803_",
  "_33812_",
  "_33815_",
  "_33819_",
  "_33820_",
  "_33835_",
  "_33891_",
  "_33892_",
  "_33893_",
  "_33894_",
  "_33895_",
  "_33896_",
  "_33897_",
  "_33898_",
  "_33899_",
  "_34495_",
  "_34496_",
  "_34497_",
  "_34504_",
  "_34535_",
  "_34536_",
  "_34537_",
  "_34538_",
  "_34547_",
  "_34548_",
  "_34549_",
  "_34550_",
  "_34551_",
  "_34552_",
  "_34553_",
  "_34554_",
  "_34560_",
  "_34567_",
  "_34574_",
  "_34576_",
  "_34577_",
  "_34578_",
  "_34588_",
  "_34596_",
  "_34597_",
  "_34598_",
  "_34599_",
  "_34601_",
  "_34603_",
  "_34604_",
  "_34605_",
  "_34606_",
  "_34607_",
  "_34608_",
  "_34609_",
  "_34610_",
  "_34611_",
  "_34612_",
  "_34619_",
  "_34620_",
  "_34621_",
  "_34622_",
  "_34623_",
  "_34624_",
  "_34625_",
  "_34626_",
  "_34627_",
  "_34632_",
  "_34642_",
  "_34648_",
  "_34657_",
  "_34667_",
  "_34673_",
  "_34674_",
  "_34675_",
  "_34683_",
  "_34684_",
  "_34685_",
  "_34686_",
  "_34694_",
  "_34700_",
  "_34701_",
  "_34702_",
  "_34703_",
  "_34704_",
  "_34705_",
  "_34706_",
  "_34707_",
  "_34708_",
  "_34709_",
  "_34710_",
  "_34711_",
  "_34712_",
  "_34713_",
  "_34714_",
  "_34719_",
  "_34720_",
  "_34721_",
  "_34727_",
  "_34731_",
  "_34740_",
  "_34742_",
  "_34743_",
  "_34752_",
  "_34753_",
  "_34755_",
  "_34762_",
  "_34767_",
  "_34768_",
  "_34769_",
  "_34770_",
  "_34781_",
  "_34782_",
  "_34783_",
  "_34784_",
  "_34785_",
  "_34786_",
  "_34787_",
  "_34788_",
  "_34792_",
  "_34794_",
  "_34795_",
  "_34796_",
  "_34797_",
  "_34798_",
  "_34800_",
  "_34801_",
  "_34809_",
  "_34810_",
  "_34816_",
  "_34817_",
  "_34820_",
  "_34821_",
  "_34831_",
  "_34837_",
  "_34838_",
  "_34839_",
  "_36701_",
  "_37841_",
  "_37861_",
  "_37870_",
  "_37886_",
  "_37893_",
  "_37896_",
  "_37898_",
  "_37911_",
  "_37914_",
  "_37927_",
  "_37939_",
  "_37943_",
  "_37944_",
  "_37948_",
  "_37949_",
  "_37951_",
  "_37952_",
  "_38948_",
  "_38952_",
  "_41687_",
  "_41688_",
  "_41689_",
  "_41870_",
  "clkbuf_leaf_5__10740_",
  "hold5343",
  "hold5348",
  "hold6062",
  "rebuffer1107",
  "rebuffer1108",
  "rebuffer1109",
  "rebuffer1110",
  "rebuffer1115",
  "rebuffer1117",
  "rebuffer1118",
  "rebuffer1121",
  "rebuffer1149",
  "rebuffer1299",
  "rebuffer1735",
  "rebuffer2010",
  "rebuffer2190",
  "rebuffer2191",
  "rebuffer3073",
  "rebuffer3150",
  "rebuffer3155",
  "rebuffer3159",
  "rebuffer3167",
  "rebuffer3205",
  "rebuffer5403",
  "rebuffer587",
  "rebuffer601",
  "rebuffer615",
  "remap3383",
  "remap3388",
  "scan_delay4088",
  "scan_delay4090",
  "u_start_gap.move_key[0]$_DFF_P_",
  "u_start_gap.move_key[10]$_DFF_P_",
  "u_start_gap.move_key[11]$_DFF_P_",
  "u_start_gap.move_key[12]$_DFF_P_",
  "u_start_gap.move_key[13]$_DFF_P_",
  "u_start_gap.move_key[14]$_DFF_P_",
  "u_start_gap.move_key[15]$_DFF_P_",
  "u_start_gap.move_key[16]$_DFF_P_",
  "u_start_gap.move_key[17]$_DFF_P_",
  "u_start_gap.move_key[18]$_DFF_P_",
  "u_start_gap.move_key[19]$_DFF_P_",
  "u_start_gap.move_key[1]$_DFF_P_",
  "u_start_gap.move_key[20]$_DFF_P_",
  "u_start_gap.move_key[21]$_DFF_P_",
  "u_start_gap.move_key[22]$_DFF_P_",
  "u_start_gap.move_key[23]$_DFF_P_",
  "u_start_gap.move_key[24]$_DFF_P_",
  "u_start_gap.move_key[25]$_DFF_P_",
  "u_start_gap.move_key[26]$_DFF_P_",
  "u_start_gap.move_key[27]$_DFF_P_",
  "u_start_gap.move_key[2]$_DFF_P_",
  "u_start_gap.move_key[3]$_DFF_P_",
  "u_start_gap.move_key[4]$_DFF_P_",
  "u_start_gap.move_key[5]$_DFF_P_",
  "u_start_gap.move_key[6]$_DFF_P_",
  "u_start_gap.move_key[7]$_DFF_P_",
  "u_start_gap.move_key[8]$_DFF_P_",
  "u_start_gap.move_key[9]$_DFF_P_",
  "clkbuf_0_eco_net6374",
  "clkbuf_0_eco_net6417",
  "clkbuf_0_eco_net6460",
  "clkbuf_0_eco_net6503",
  "clkbuf_0_eco_net6546",
  "clkbuf_0_eco_net6589",
  "clkbuf_0_eco_net6632",
  "clkbuf_0_eco_net6675",
  "clkbuf_eco_delay_0",
  "clkbuf_eco_free",
  "clkbuf_eco_gates",
  "clkbuf_eco_leaf_0",
  "clkbuf_eco_leaf_1",
  "clkbuf_eco_skew_0_09345",
  "clkbuf_eco_skew_0_19346",
  "clkbuf_eco_skew_1_09347",
  "clkbuf_eco_skew_1_19348",
  "clkbuf_eco_skew_2_09349",
  "clkbuf_eco_skew_3_09350",
  "clkbuf_eco_skew_4_09351",
  "clkbuf_eco_skew_5_09352",
  "clkbuf_eco_skew_6_09353",
  "clkbuf_eco_skew_7_09354",
  "clkbuf_eco_skew_8_09355",
  "clkbuf_eco_split_0",
  "clkbuf_eco_split_1",
  "clkbuf_eco_split_2",
  "clkbuf_eco_split_3",
  "clkbuf_eco_split_4",
  "clkbuf_eco_split_5",
  "clkbuf_eco_split_6",
  "clkbuf_eco_split_7",
  "clkbuf_eco_split_8",
  "clkbuf_leaf_0_clknet_eco_free",
  "clkbuf_leaf_0_eco_net6374",
  "clkbuf_leaf_0_eco_net6417",
  "clkbuf_leaf_0_eco_net6460",
  "clkbuf_leaf_0_eco_net6503",
  "clkbuf_leaf_0_eco_net6546",
  "clkbuf_leaf_0_eco_net6589",
  "clkbuf_leaf_0_eco_net6632",
  "clkbuf_leaf_0_eco_net6675",
  "clkbuf_leaf_0_eco_net6915",
  "clkbuf_leaf_1_clknet_eco_free",
  "clkbuf_leaf_1_eco_net6374",
  "clkbuf_leaf_1_eco_net6417",
  "clkbuf_leaf_1_eco_net6460",
  "clkbuf_leaf_1_eco_net6503",
  "clkbuf_leaf_1_eco_net6546",
  "clkbuf_leaf_1_eco_net6589",
  "clkbuf_leaf_1_eco_net6632",
  "clkbuf_leaf_1_eco_net6675",
  "clkbuf_leaf_1_eco_net6915",
  "clkbuf_leaf_2_clknet_eco_free",
  "clkbuf_leaf_2_eco_net6374",
  "clkbuf_leaf_2_eco_net6417",
  "clkbuf_leaf_2_eco_net6460",
  "clkbuf_leaf_2_eco_net6503",
  "clkbuf_leaf_2_eco_net6546",
  "clkbuf_leaf_2_eco_net6589",
  "clkbuf_leaf_2_eco_net6632",
  "clkbuf_leaf_2_eco_net6675",
  "clkbuf_leaf_2_eco_net6915",
  "clkbuf_leaf_3_clknet_eco_free",
  "clkbuf_leaf_3_eco_net6374",
  "clkbuf_leaf_3_eco_net6417",
  "clkbuf_leaf_3_eco_net6460",
  "clkbuf_leaf_3_eco_net6503",
  "clkbuf_leaf_3_eco_net6546",
  "clkbuf_leaf_3_eco_net6589",
  "clkbuf_leaf_3_eco_net6632",
  "clkbuf_leaf_3_eco_net6675",
  "clkbuf_leaf_3_eco_net6915",
  "clkbuf_leaf_4_clknet_eco_free",
  "clkbuf_leaf_4_eco_net6374",
  "clkbuf_leaf_4_eco_net6417",
  "clkbuf_leaf_4_eco_net6460",
  "clkbuf_leaf_4_eco_net6503",
  "clkbuf_leaf_4_eco_net6546",
  "clkbuf_leaf_4_eco_net6589",
  "clkbuf_leaf_4_eco_net6632",
  "clkbuf_leaf_4_eco_net6675",
  "clkbuf_leaf_5_clknet_eco_free",
  "clkbuf_leaf_5_eco_net6460",
  "clkbuf_leaf_5_eco_net6503",
  "clkbuf_leaf_5_eco_net6546",
  "clkbuf_leaf_5_eco_net6589",
  "clkbuf_leaf_5_eco_net6675",
  "clkbuf_leaf_6_clknet_eco_free",
  "clkbuf_leaf_6_eco_net6460",
  "clkbuf_leaf_6_eco_net6546",
  "clkbuf_leaf_6_eco_net6675",
  "clkbuf_leaf_7_clknet_eco_free",
  "u_cfg_slice.g_key[0].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[0].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[0].u_key_gate.u_icg",
  "u_cfg_slice.g_key[1].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[1].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[1].u_key_gate.u_icg",
  "u_cfg_slice.g_key[2].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[2].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[2].u_key_gate.u_icg",
  "u_cfg_slice.g_key[3].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[3].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[3].u_key_gate.u_icg",
  "u_cfg_slice.g_key[4].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[4].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[4].u_key_gate.u_icg",
  "u_cfg_slice.g_key[5].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[5].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[5].u_key_gate.u_icg",
  "u_cfg_slice.g_key[6].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[6].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[6].u_key_gate.u_icg",
  "u_cfg_slice.g_key[7].key_word[0]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[10]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[11]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[12]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[13]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[14]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[15]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[16]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[17]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[18]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[19]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[1]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[20]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[21]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[22]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[23]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[24]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[25]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[26]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[27]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[28]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[29]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[2]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[30]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[31]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[32]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[33]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[34]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[35]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[36]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[37]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[38]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[39]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[3]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[40]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[41]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[4]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[5]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[6]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[7]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[8]$_DFF_P_",
  "u_cfg_slice.g_key[7].key_word[9]$_DFF_P_",
  "u_cfg_slice.g_key[7].u_key_gate.u_icg",
  "u_start_gap.move_key[0]$_DFFE_PP_",
  "u_start_gap.move_key[10]$_DFFE_PP_",
  "u_start_gap.move_key[11]$_DFFE_PP_",
  "u_start_gap.move_key[12]$_DFFE_PP_",
  "u_start_gap.move_key[13]$_DFFE_PP_",
  "u_start_gap.move_key[14]$_DFFE_PP_",
  "u_start_gap.move_key[15]$_DFFE_PP_",
  "u_start_gap.move_key[16]$_DFFE_PP_",
  "u_start_gap.move_key[17]$_DFFE_PP_",
  "u_start_gap.move_key[18]$_DFFE_PP_",
  "u_start_gap.move_key[19]$_DFFE_PP_",
  "u_start_gap.move_key[1]$_DFFE_PP_",
  "u_start_gap.move_key[20]$_DFFE_PP_",
  "u_start_gap.move_key[21]$_DFFE_PP_",
  "u_start_gap.move_key[22]$_DFFE_PP_",
  "u_start_gap.move_key[23]$_DFFE_PP_",
  "u_start_gap.move_key[24]$_DFFE_PP_",
  "u_start_gap.move_key[25]$_DFFE_PP_",
  "u_start_gap.move_key[26]$_DFFE_PP_",
  "u_start_gap.move_key[27]$_DFFE_PP_",
  "u_start_gap.move_key[2]$_DFFE_PP_",
  "u_start_gap.move_key[3]$_DFFE_PP_",
  "u_start_gap.move_key[4]$_DFFE_PP_",
  "u_start_gap.move_key[5]$_DFFE_PP_",
  "u_start_gap.move_key[6]$_DFFE_PP_",
  "u_start_gap.move_key[7]$_DFFE_PP_",
  "u_start_gap.move_key[8]$_DFFE_PP_",
  "u_start_gap.move_key[9]$_DFFE_PP_",
  "u_start_gap.move_keys[0]$_DFF_P_",
  "u_start_gap.move_keys[10]$_DFF_P_",
  "u_start_gap.move_keys[11]$_DFF_P_",
  "u_start_gap.move_keys[12]$_DFF_P_",
  "u_start_gap.move_keys[13]$_DFF_P_",
  "u_start_gap.move_keys[14]$_DFF_P_",
  "u_start_gap.move_keys[15]$_DFF_P_",
  "u_start_gap.move_keys[16]$_DFF_P_",
  "u_start_gap.move_keys[17]$_DFF_P_",
  "u_start_gap.move_keys[18]$_DFF_P_",
  "u_start_gap.move_keys[19]$_DFF_P_",
  "u_start_gap.move_keys[1]$_DFF_P_",
  "u_start_gap.move_keys[20]$_DFF_P_",
  "u_start_gap.move_keys[21]$_DFF_P_",
  "u_start_gap.move_keys[22]$_DFF_P_",
  "u_start_gap.move_keys[23]$_DFF_P_",
  "u_start_gap.move_keys[24]$_DFF_P_",
  "u_start_gap.move_keys[25]$_DFF_P_",
  "u_start_gap.move_keys[26]$_DFF_P_",
  "u_start_gap.move_keys[27]$_DFF_P_",
  "u_start_gap.move_keys[28]$_DFF_P_",
  "u_start_gap.move_keys[29]$_DFF_P_",
  "u_start_gap.move_keys[2]$_DFF_P_",
  "u_start_gap.move_keys[30]$_DFF_P_",
  "u_start_gap.move_keys[31]$_DFF_P_",
  "u_start_gap.move_keys[32]$_DFF_P_",
  "u_start_gap.move_keys[33]$_DFF_P_",
  "u_start_gap.move_keys[34]$_DFF_P_",
  "u_start_gap.move_keys[35]$_DFF_P_",
  "u_start_gap.move_keys[36]$_DFF_P_",
  "u_start_gap.move_keys[37]$_DFF_P_",
  "u_start_gap.move_keys[38]$_DFF_P_",
  "u_start_gap.move_keys[39]$_DFF_P_",
  "u_start_gap.move_keys[3]$_DFF_P_",
  "u_start_gap.move_keys[40]$_DFF_P_",
  "u_start_gap.move_keys[41]$_DFF_P_",
  "u_start_gap.move_keys[4]$_DFF_P_",
  "u_start_gap.move_keys[5]$_DFF_P_",
  "u_start_gap.move_keys[6]$_DFF_P_",
  "u_start_gap.move_keys[7]$_DFF_P_",
  "u_start_gap.move_keys[8]$_DFF_P_",
  "u_start_gap.move_keys[9]$_DFF_P_",
  "u_start_gap.move_round[0]$_DFF_P_",
  "u_start_gap.move_round[1]$_DFF_P_",
  "u_start_gap.move_round[2]$_DFF_P_",
  "u_start_gap.request_offset[0]$_DFF_P_",
  "u_start_gap.request_offset[10]$_DFF_P_",
  "u_start_gap.request_offset[11]$_DFF_P_",
  "u_start_gap.request_offset[12]$_DFF_P_",
  "u_start_gap.request_offset[13]$_DFF_P_",
  "u_start_gap.request_offset[14]$_DFF_P_",
  "u_start_gap.request_offset[15]$_DFF_P_",
  "u_start_gap.request_offset[16]$_DFF_P_",
  "u_start_gap.request_offset[17]$_DFF_P_",
  "u_start_gap.request_offset[18]$_DFF_P_",
  "u_start_gap.request_offset[19]$_DFF_P_",
  "u_start_gap.request_offset[1]$_DFF_P_",
  "u_start_gap.request_offset[20]$_DFF_P_",
  "u_start_gap.request_offset[21]$_DFF_P_",
  "u_start_gap.request_offset[22]$_DFF_P_",
  "u_start_gap.request_offset[23]$_DFF_P_",
  "u_start_gap.request_offset[24]$_DFF_P_",
  "u_start_gap.request_offset[25]$_DFF_P_",
  "u_start_gap.request_offset[26]$_DFF_P_",
  "u_start_gap.request_offset[27]$_DFF_P_",
  "u_start_gap.request_offset[2]$_DFF_P_",
  "u_start_gap.request_offset[3]$_DFF_P_",
  "u_start_gap.request_offset[4]$_DFF_P_",
  "u_start_gap.request_offset[5]$_DFF_P_",
  "u_start_gap.request_offset[6]$_DFF_P_",
  "u_start_gap.request_offset[7]$_DFF_P_",
  "u_start_gap.request_offset[8]$_DFF_P_",
  "u_start_gap.request_offset[9]$_DFF_P_",
  "u_start_gap.request_region[0]$_DFF_P_",
  "u_start_gap.request_region[1]$_DFF_P_",
  "u_start_gap.request_region[2]$_DFF_P_",
  "u_start_gap.request_region[3]$_DFF_P_",
  "u_start_gap.request_region[4]$_DFF_P_",
  "u_start_gap.request_region[5]$_DFF_P_",
  "u_start_gap.request_region[6]$_DFF_P_",
  "u_start_gap.request_region[7]$_DFF_P_",
  "u_start_gap.request_width[0]$_DFF_P_",
  "u_start_gap.request_width[1]$_DFF_P_",
  "u_start_gap.request_width[2]$_DFF_P_",
  "u_start_gap.request_width[3]$_DFF_P_",
  "u_start_gap.request_width[4]$_DFF_P_",
  "u_start_gap.sums_entry[0]$_DFF_P_",
  "u_start_gap.sums_entry[1]$_DFF_P_",
  "u_start_gap.sums_entry[2]$_DFF_P_",
  "u_start_gap.sums_entry[3]$_DFF_P_",
  "u_start_gap.sums_issue$_DFF_P_",
  "u_start_gap.sums_line[0]$_DFF_P_",
  "u_start_gap.sums_line[1]$_DFF_P_",
  "u_start_gap.sums_move$_DFF_P_",
  "u_start_gap.sums_valid$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[0]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[1]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[2]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[3]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[4]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[5]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[6]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_fields[7]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[0]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[10]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[11]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[12]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[13]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[14]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[15]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[16]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[17]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[18]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[19]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[1]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[20]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[21]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[22]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[23]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[24]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[25]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[26]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[27]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[2]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[3]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[4]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[5]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[6]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[7]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[8]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_offset[9]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[0]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[1]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[2]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[3]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[4]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[5]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[6]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_region[7]$_DFF_P_",
  "u_start_gap.u_randomizer.randomized_valid$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[10]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[11]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[12]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[13]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[8]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_even[9]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_fields[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[10]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[11]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[12]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[13]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[8]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_odd[9]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_region[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_valid$_DFF_P_",
  "u_start_gap.u_randomizer.round1_width[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_width[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_width[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_width[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round1_width[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[10]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[11]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[12]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[13]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[8]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_even[9]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_fields[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[10]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[11]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[12]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[13]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[8]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_odd[9]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[0]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[4]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[5]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[6]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_region[7]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_valid$_DFF_P_",
  "u_start_gap.u_randomizer.round2_width[1]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_width[2]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_width[3]$_DFF_P_",
  "u_start_gap.u_randomizer.round2_width[4]$_DFF_P_",
  "u_start_gap.u_rounds_gate.u_icg",
  "u_table_cache.lookup_data[32]$_DFFE_PP_",
  "u_table_cache.lookup_data[33]$_DFFE_PP_",
  "u_table_cache.lookup_data[34]$_DFFE_PP_",
  "u_table_cache.lookup_data[35]$_DFFE_PP_",
  "u_table_cache.lookup_data[36]$_DFFE_PP_",
  "u_table_cache.lookup_data[37]$_DFFE_PP_",
  "u_table_cache.lookup_data[38]$_DFFE_PP_",
  "u_table_cache.lookup_data[39]$_DFFE_PP_",
  "u_table_cache.lookup_data[40]$_DFFE_PP_",
  "u_table_cache.lookup_data[41]$_DFFE_PP_",
  "u_table_cache.lookup_data[42]$_DFFE_PP_",
  "u_table_cache.lookup_data[43]$_DFFE_PP_",
  "u_table_cache.lookup_data[44]$_DFFE_PP_",
  "u_table_cache.lookup_data[45]$_DFFE_PP_",
  "u_table_cache.rd_data[32]$_DFFE_PP_",
  "u_table_cache.rd_data[33]$_DFFE_PP_",
  "u_table_cache.rd_data[34]$_DFFE_PP_",
  "u_table_cache.rd_data[35]$_DFFE_PP_",
  "u_table_cache.rd_data[36]$_DFFE_PP_",
  "u_table_cache.rd_data[37]$_DFFE_PP_",
  "u_table_cache.rd_data[38]$_DFFE_PP_",
  "u_table_cache.rd_data[39]$_DFFE_PP_",
  "u_table_cache.rd_data[40]$_DFFE_PP_",
  "u_table_cache.rd_data[41]$_DFFE_PP_",
  "u_table_cache.rd_data[42]$_DFFE_PP_",
  "u_table_cache.rd_data[43]$_DFFE_PP_",
  "u_table_cache.rd_data[44]$_DFFE_PP_",
  "u_table_cache.rd_data[45]$_DFFE_PP_",
  "u_req_in.g_slot[0].second_half[160]$_DFF_P_",
  "u_start_gap.move_key[28]$_DFF_P_",
  "u_start_gap.move_key[29]$_DFF_P_",
  "u_start_gap.move_key[30]$_DFF_P_",
  "u_start_gap.wrapped_q[26]$_DFF_P_",
]
# end of the list written by eco/slice/frozen_except.py
