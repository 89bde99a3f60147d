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
  "_27406_",
  "_27407_",
  "_27424_",
  "_27425_",
  "_27427_",
  "_27431_",
  "_27435_",
  "_27436_",
  "_27437_",
  "_28927_",
  "_28928_",
  "_29920_",
  "_30435_",
  "_30441_",
  "_30445_",
  "_30446_",
  "_30447_",
  "_30452_",
  "_30470_",
  "_30473_",
  "_30482_",
  "_30483_",
  "_32514_",
  "_32515_",
  "_32518_",
  "_32519_",
  "_32520_",
  "_32522_",
  "_32534_",
  "_32536_",
  "_32537_",
  "_32539_",
  "_32540_",
  "_32541_",
  "_32542_",
  "_32549_",
  "_32550_",
  "_32552_",
  "_32553_",
  "_32554_",
  "_32555_",
  "_33868_",
  "_33870_",
  "_33871_",
  "_33872_",
  "_33878_",
  "_33879_",
  "_33880_",
  "_33881_",
  "_33882_",
  "_33889_",
  "_33892_",
  "_33896_",
  "_33897_",
  "_33900_",
  "_33926_",
  "_33933_",
  "_33935_",
  "_33936_",
  "_33941_",
  "_33942_",
  "_33943_",
  "_33945_",
  "_33949_",
  "_33950_",
  "_33952_",
  "_33953_",
  "_33954_",
  "_33955_",
  "_33956_",
  "_33957_",
  "_33960_",
  "_33961_",
  "_34515_",
  "_34526_",
  "_34551_",
  "_34552_",
  "_34553_",
  "_34554_",
  "_34555_",
  "_34566_",
  "_34567_",
  "_34569_",
  "_34570_",
  "_34572_",
  "_34573_",
  "_34574_",
  "_34580_",
  "_34588_",
  "_34590_",
  "_34595_",
  "_34598_",
  "_34599_",
  "_34600_",
  "_34601_",
  "_34603_",
  "_34604_",
  "_34611_",
  "_34622_",
  "_34631_",
  "_34633_",
  "_34634_",
  "_34636_",
  "_34637_",
  "_34638_",
  "_34639_",
  "_34640_",
  "_34641_",
  "_34642_",
  "_34643_",
  "_34646_",
  "_34647_",
  "_34654_",
  "_34665_",
  "_34677_",
  "_34686_",
  "_34701_",
  "_34709_",
  "_34710_",
  "_34711_",
  "_34712_",
  "_34713_",
  "_34714_",
  "_34715_",
  "_34716_",
  "_34717_",
  "_34718_",
  "_34719_",
  "_34720_",
  "_34726_",
  "_34727_",
  "_34732_",
  "_34734_",
  "_34739_",
  "_34744_",
  "_34747_",
  "_34757_",
  "_34761_",
  "_34768_",
  "_34770_",
  "_34773_",
  "_34774_",
  "_34775_",
  "_34782_",
  "_34783_",
  "_34784_",
  "_34785_",
  "_34790_",
  "_34792_",
  "_34793_",
  "_34794_",
  "_34795_",
  "_34796_",
  "_34805_",
  "_34806_",
  "_34807_",
  "_34809_",
  "_34824_",
  "_34825_",
  "_34827_",
  "_34829_",
  "_34831_",
  "_34832_",
  "_34833_",
  "_34841_",
  "_34846_",
  "_34847_",
  "_34848_",
  "_34849_",
  "_37863_",
  "_37864_",
  "_37865_",
  "_37867_",
  "_37869_",
  "_37873_",
  "_37875_",
  "_37877_",
  "_37878_",
  "_37882_",
  "_37887_",
  "_37892_",
  "_37897_",
  "_37901_",
  "_37903_",
  "_37905_",
  "_37906_",
  "_37907_",
  "_37909_",
  "_37910_",
  "_37912_",
  "_37913_",
  "_37914_",
  "_37920_",
  "_37923_",
  "_37925_",
  "_37928_",
  "_37934_",
  "_37937_",
  "_37938_",
  "_37943_",
  "_37944_",
  "_37945_",
  "_37946_",
  "_39149_",
  "_39150_",
  "_39156_",
  "_39157_",
  "_39186_",
  "_39188_",
  "_39201_",
  "_39203_",
  "_41856_",
  "_41857_",
  "_41858_",
  "_41859_",
  "_42048_",
  "clkbuf_leaf_2__10740_",
  "hold6188",
  "hold6242",
  "hold6254",
  "hold6657",
  "rebuffer1158",
  "rebuffer1168",
  "rebuffer1171",
  "rebuffer1173",
  "rebuffer1204",
  "rebuffer1669",
  "rebuffer2176",
  "rebuffer2177",
  "rebuffer3079",
  "rebuffer3080",
  "rebuffer3088",
  "rebuffer3944",
  "rebuffer3949",
  "rebuffer3957",
  "rebuffer3962",
  "rebuffer4015",
  "rebuffer4027",
  "rebuffer494",
  "rebuffer536",
  "rebuffer545",
  "rebuffer554",
  "rebuffer615",
  "rebuffer800",
  "rebuffer801",
  "remap3253",
  "remap3271",
  "remap3272",
  "remap3333",
  "remap4187",
  "remap4234",
  "remap4260",
  "scan_delay3879",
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
  "clkbuf_0_eco_net6676",
  "clkbuf_0_eco_net6762",
  "clkbuf_0_eco_net7131",
  "clkbuf_1_0__f_eco_net6590",
  "clkbuf_1_0__f_eco_net6633",
  "clkbuf_1_0__f_eco_net6719",
  "clkbuf_1_0__f_eco_net6805",
  "clkbuf_1_0__f_eco_net6848",
  "clkbuf_1_0__f_eco_net6891",
  "clkbuf_1_1__f_eco_net6590",
  "clkbuf_1_1__f_eco_net6633",
  "clkbuf_1_1__f_eco_net6719",
  "clkbuf_1_1__f_eco_net6805",
  "clkbuf_1_1__f_eco_net6848",
  "clkbuf_1_1__f_eco_net6891",
  "clkbuf_1_2__f_eco_net6590",
  "clkbuf_1_2__f_eco_net6633",
  "clkbuf_1_2__f_eco_net6805",
  "clkbuf_1_2__f_eco_net6891",
  "clkbuf_1_3__f_eco_net6633",
  "clkbuf_1_4__f_eco_net6633",
  "clkbuf_eco_delay_0",
  "clkbuf_eco_free",
  "clkbuf_eco_gates",
  "clkbuf_eco_leaf_0",
  "clkbuf_eco_leaf_1",
  "clkbuf_eco_leaf_2",
  "clkbuf_eco_skew_0_09194",
  "clkbuf_eco_skew_0_19195",
  "clkbuf_eco_skew_0_29196",
  "clkbuf_eco_skew_10_09218",
  "clkbuf_eco_skew_10_19219",
  "clkbuf_eco_skew_11_09220",
  "clkbuf_eco_skew_11_19221",
  "clkbuf_eco_skew_12_09222",
  "clkbuf_eco_skew_12_19223",
  "clkbuf_eco_skew_13_09224",
  "clkbuf_eco_skew_13_19225",
  "clkbuf_eco_skew_14_09226",
  "clkbuf_eco_skew_14_19227",
  "clkbuf_eco_skew_15_09228",
  "clkbuf_eco_skew_15_19229",
  "clkbuf_eco_skew_16_09230",
  "clkbuf_eco_skew_16_19231",
  "clkbuf_eco_skew_17_09232",
  "clkbuf_eco_skew_18_09233",
  "clkbuf_eco_skew_19_09234",
  "clkbuf_eco_skew_1_09197",
  "clkbuf_eco_skew_1_19198",
  "clkbuf_eco_skew_1_29199",
  "clkbuf_eco_skew_20_09235",
  "clkbuf_eco_skew_21_09236",
  "clkbuf_eco_skew_22_09237",
  "clkbuf_eco_skew_23_09238",
  "clkbuf_eco_skew_24_09239",
  "clkbuf_eco_skew_25_09240",
  "clkbuf_eco_skew_2_09200",
  "clkbuf_eco_skew_2_19201",
  "clkbuf_eco_skew_2_29202",
  "clkbuf_eco_skew_3_09203",
  "clkbuf_eco_skew_3_19204",
  "clkbuf_eco_skew_3_29205",
  "clkbuf_eco_skew_4_09206",
  "clkbuf_eco_skew_4_19207",
  "clkbuf_eco_skew_5_09208",
  "clkbuf_eco_skew_5_19209",
  "clkbuf_eco_skew_6_09210",
  "clkbuf_eco_skew_6_19211",
  "clkbuf_eco_skew_7_09212",
  "clkbuf_eco_skew_7_19213",
  "clkbuf_eco_skew_8_09214",
  "clkbuf_eco_skew_8_19215",
  "clkbuf_eco_skew_9_09216",
  "clkbuf_eco_skew_9_19217",
  "clkbuf_eco_split_0",
  "clkbuf_eco_split_1",
  "clkbuf_leaf_0_clknet_eco_free",
  "clkbuf_leaf_0_eco_net6590",
  "clkbuf_leaf_0_eco_net6633",
  "clkbuf_leaf_0_eco_net6676",
  "clkbuf_leaf_0_eco_net6719",
  "clkbuf_leaf_0_eco_net6762",
  "clkbuf_leaf_0_eco_net6805",
  "clkbuf_leaf_0_eco_net6848",
  "clkbuf_leaf_0_eco_net6891",
  "clkbuf_leaf_0_eco_net7131",
  "clkbuf_leaf_1_clknet_eco_free",
  "clkbuf_leaf_1_eco_net6590",
  "clkbuf_leaf_1_eco_net6633",
  "clkbuf_leaf_1_eco_net6676",
  "clkbuf_leaf_1_eco_net6719",
  "clkbuf_leaf_1_eco_net6762",
  "clkbuf_leaf_1_eco_net6805",
  "clkbuf_leaf_1_eco_net6848",
  "clkbuf_leaf_1_eco_net6891",
  "clkbuf_leaf_1_eco_net7131",
  "clkbuf_leaf_2_clknet_eco_free",
  "clkbuf_leaf_2_eco_net6590",
  "clkbuf_leaf_2_eco_net6633",
  "clkbuf_leaf_2_eco_net6676",
  "clkbuf_leaf_2_eco_net6719",
  "clkbuf_leaf_2_eco_net6762",
  "clkbuf_leaf_2_eco_net6805",
  "clkbuf_leaf_2_eco_net6848",
  "clkbuf_leaf_2_eco_net6891",
  "clkbuf_leaf_2_eco_net7131",
  "clkbuf_leaf_3_clknet_eco_free",
  "clkbuf_leaf_3_eco_net6590",
  "clkbuf_leaf_3_eco_net6633",
  "clkbuf_leaf_3_eco_net6676",
  "clkbuf_leaf_3_eco_net6719",
  "clkbuf_leaf_3_eco_net6762",
  "clkbuf_leaf_3_eco_net6805",
  "clkbuf_leaf_3_eco_net6848",
  "clkbuf_leaf_3_eco_net6891",
  "clkbuf_leaf_3_eco_net7131",
  "clkbuf_leaf_4_clknet_eco_free",
  "clkbuf_leaf_4_eco_net6590",
  "clkbuf_leaf_4_eco_net6633",
  "clkbuf_leaf_4_eco_net6676",
  "clkbuf_leaf_4_eco_net6719",
  "clkbuf_leaf_4_eco_net6805",
  "clkbuf_leaf_4_eco_net6848",
  "clkbuf_leaf_4_eco_net6891",
  "clkbuf_leaf_5_clknet_eco_free",
  "clkbuf_leaf_5_eco_net6590",
  "clkbuf_leaf_5_eco_net6633",
  "clkbuf_leaf_5_eco_net6719",
  "clkbuf_leaf_5_eco_net6805",
  "clkbuf_leaf_5_eco_net6848",
  "clkbuf_leaf_5_eco_net6891",
  "clkbuf_leaf_6_clknet_eco_free",
  "clkbuf_leaf_6_eco_net6633",
  "clkbuf_leaf_6_eco_net6719",
  "clkbuf_leaf_6_eco_net6848",
  "clkbuf_leaf_6_eco_net6891",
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
  "u_req_in.g_slot[2].second_half[37]$_DFF_P_",
  "u_start_gap.move_key[28]$_DFF_P_",
  "u_start_gap.move_key[29]$_DFF_P_",
  "u_start_gap.move_key[30]$_DFF_P_",
  "u_start_gap.wrapped_q[28]$_DFF_P_",
]
# end of the list written by eco/slice/frozen_except.py
