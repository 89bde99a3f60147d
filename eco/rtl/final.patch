Revision final as a patch on the frozen RTL, applied by make final-rtl. It is written by
make final-patch from the copy that make final-rtl makes, once that copy has been edited.

diff -ruN a/slice/cfg_slice.sv b/slice/cfg_slice.sv
--- a/slice/cfg_slice.sv
+++ b/slice/cfg_slice.sv
@@ -7,7 +7,7 @@
 
   // access at match-and-issue
   input  logic [11:0]      index,
-  input  logic [31:0]      data,
+  input  logic [45:0]      data,
   input  logic             write_request,
   input  logic             write_en,
   output logic             known,
@@ -22,6 +22,7 @@
   output logic [7:0]       size_write,
   output logic [7:0]       start_write,
   output logic [7:0]       gap_write,
+  output logic [7:0][41:0] region_key,
 
   // region of index[2:0], from the shared region select
   input  logic [31:0]      base_now,
@@ -31,6 +32,7 @@
 
   // status and counted events
   input  logic [4:0]       valid_count,
+  input  logic [7:0]       region_pending,
   input  logic             move_active,
   input  logic             media_up,
   input  logic             word_corrected,
@@ -45,16 +47,17 @@
   logic       single;
   logic       in_regions;
   logic       key_window;
+  logic       key_index;
 
   assign group = index[11:3];
   assign region = index[2:0];
   assign single = index <= REG_GAP_MOVES;
   assign in_regions = (group >= GROUP_REGION_BASE) & (group <= GROUP_REGION_GAP);
 
-  // Indices 0x100 to 0x1FF are held for the key registers of the final
-  // revision. They are decoded here alone, answer with status 0, read zero
-  // and ignore writes.
+  // Keys are write-only. The rest of the window 0x100 to 0x1FF answers
+  // with status 0, reads zero and ignores writes.
   assign key_window = index[11:8] == 4'h1;
+  assign key_index = group == GROUP_KEY;
 
   // A region size must be zero or a power of two, which the final
   // revision's randomizer needs. Any other size is refused with status 2 and
@@ -74,7 +77,13 @@
 
   assign size_refused = write_request & (group == GROUP_REGION_SIZE) & size_twice;
 
-  assign known = (single | in_regions | key_window) & ~size_refused;
+  // A key write is refused while its region has a pending entry or a gap
+  // move is asked for or running, because it moves every block of the region.
+  logic key_refused;
+
+  assign key_refused = write_request & key_index & (region_pending[region] | move_active);
+
+  assign known = (single | in_regions | key_window) & ~size_refused & ~key_refused;
 
   logic write_single;
 
@@ -138,7 +147,7 @@
   // region registers, loaded from one shared value
   logic [31:0] load_value;
 
-  assign load_value = rst_n ? data : 32'd0;
+  assign load_value = rst_n ? data[31:0] : 32'd0;
 
   for (genvar r = 0; r < 8; r++) begin : g_region
     logic        base_here;
@@ -180,6 +189,32 @@
     assign region_size[r] = size_word;
   end
 
+  // round keys K1, K2 and K3 of each region, taken together by one write
+  logic [41:0] key_value;
+
+  assign key_value = rst_n ? {data[45:32], data[29:16], data[13:0]} : 42'd0;
+
+  for (genvar r = 0; r < 8; r++) begin : g_key
+    logic        key_here;
+    logic        key_clk;
+    logic [41:0] key_word;
+
+    assign key_here = write_en & key_index & (region == 3'(r)) & ~key_refused;
+
+    clock_gate u_key_gate (
+      .clk       (clk),
+      .enable    (key_here | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (key_clk)
+    );
+
+    always_ff @(posedge key_clk) begin
+      key_word <= key_value;
+    end
+
+    assign region_key[r] = key_word;
+  end
+
   // read data
   logic [31:0] single_data;
   logic [31:0] region_data;
diff -ruN a/slice/media_slice.sv b/slice/media_slice.sv
--- a/slice/media_slice.sv
+++ b/slice/media_slice.sv
@@ -75,7 +75,7 @@
   logic [15:0] next_tag;
   logic [33:0] next_addr;
   logic [1:0]  next_slot;
-  logic [31:0] next_data;
+  logic [45:0] next_data;
   logic        next_take;
   logic [1:0]  line_slot;
   logic [1:0]  line_word;
@@ -100,7 +100,7 @@
   logic [15:0] lookup_tag;
   logic [1:0]  lookup_slot;
   logic [11:0] lookup_index;
-  logic [31:0] lookup_data;
+  logic [45:0] lookup_data;
   logic [28:0] lookup_block;
   logic [3:0]  lookup_usable;
   logic        accept;
@@ -242,7 +242,9 @@
   logic [7:0]       size_write;
   logic [7:0]       start_write;
   logic [7:0]       gap_write;
+  logic [7:0][41:0] region_key;
   logic [4:0]       valid_count;
+  logic [7:0]       region_pending;
   logic             move_active;
   logic             media_up;
   logic             word_corrected;
@@ -267,11 +269,13 @@
     .size_write         (size_write),
     .start_write        (start_write),
     .gap_write          (gap_write),
+    .region_key         (region_key),
     .base_now           (base_now),
     .size_now           (size_now),
     .start_now          (start_now),
     .gap_now            (gap_now),
     .valid_count        (valid_count),
+    .region_pending     (region_pending),
     .move_active        (move_active),
     .media_up           (media_up),
     .word_corrected     (word_corrected),
@@ -302,6 +306,7 @@
   logic [ENTRY_BITS-1:0] map_entry;
   logic                  map_issue;
   logic                  map_move;
+  logic                  stages_busy;
   logic                  map_out_valid;
   logic [ENTRY_BITS-1:0] map_out_entry;
   logic                  map_out_issue;
@@ -359,6 +364,7 @@
     .cfg_known        (cfg_known),
     .cfg_write_en     (cfg_write_en),
     .cfg_read_en      (cfg_read_en),
+    .region_pending   (region_pending),
     .cpl_pick_valid   (cpl_pick_valid),
     .cpl_pick         (cpl_pick),
     .cfg_read_busy    (cfg_read_busy),
@@ -381,6 +387,7 @@
     .map_entry        (map_entry),
     .map_issue        (map_issue),
     .map_move         (map_move),
+    .stages_busy      (stages_busy),
     .map_out_valid    (map_out_valid),
     .map_out_entry    (map_out_entry),
     .map_out_issue    (map_out_issue),
@@ -424,6 +431,7 @@
     .start_write   (start_write),
     .gap_write     (gap_write),
     .cfg_data      (lookup_data[27:0]),
+    .region_key    (region_key),
     .lookup_valid  (lookup_valid),
     .lookup_key    (lookup_key),
     .park_request  (park_request),
@@ -438,6 +446,7 @@
     .map_issue     (map_issue),
     .map_move      (map_move),
     .write_counted (write_counted),
+    .stages_busy   (stages_busy),
     .map_out_valid (map_out_valid),
     .map_out_entry (map_out_entry),
     .map_out_issue (map_out_issue),
diff -ruN a/slice/order_unit.sv b/slice/order_unit.sv
--- a/slice/order_unit.sv
+++ b/slice/order_unit.sv
@@ -30,6 +30,7 @@
   input  logic                  cfg_known,
   output logic                  cfg_write_en,
   output logic                  cfg_read_en,
+  output logic [7:0]            region_pending,
 
   // completion slots
   input  logic                  cpl_pick_valid,
@@ -58,6 +59,7 @@
   output logic [ENTRY_BITS-1:0] map_entry,
   output logic                  map_issue,
   output logic                  map_move,
+  input  logic                  stages_busy,
   input  logic                  map_out_valid,
   input  logic [ENTRY_BITS-1:0] map_out_entry,
   input  logic                  map_out_issue,
@@ -247,7 +249,7 @@
       end else if (lookup_cfg_read) begin
         accept = cpl_ok & ~cfg_read_busy;
       end else if (lookup_cfg_write) begin
-        accept = cpl_ok & (~is_flush | flush_done);
+        accept = cpl_ok & ~stages_busy & (~is_flush | flush_done);
       end
     end
   end
@@ -331,7 +333,7 @@
   logic                  evict_start;
 
   for (genvar e = 0; e < DEPTH; e++) begin : g_victim
-    assign victim_candidate[e] = state[e][OPEN] & ~busy[e] & phys_valid[e];
+    assign victim_candidate[e] = state[e][OPEN] & ~busy[e];
   end
 
   always_comb begin
@@ -422,7 +424,7 @@
 
     // A request that acts on the entry in this cycle holds back its
     // write-back and retirement by one cycle, so the two never meet.
-    assign trigger = state[e][OPEN] & ~busy[e] & phys_valid[e] & ~touch
+    assign trigger = state[e][OPEN] & ~busy[e] & ~touch
                    & (evict[e] | expired[e] | (lookup_valid & is_flush) | present_all);
     assign retire_here = ((state[e][READING] | state[e][WRITEBACK]) & ~busy[e] & (read_count[e] == 5'd0) & ~touch)
                        | (state[e][MOVE_WRITE] & status_here);
@@ -619,8 +621,12 @@
     end
 
     assign intake_busy[e] = |job_match;
-    assign read_ready[e] = cmd_pending[e] & (state[e][OPEN] | state[e][READING] | state[e][FILLING] | state[e][MOVE_READ]);
-    assign write_ready[e] = cmd_pending[e] & (state[e][WRITEBACK] | state[e][MOVE_WRITE]) & ~intake_busy[e];
+
+    // The media address is written five cycles after the decision, and a
+    // write-back or fill triggered before then waits here for phys_valid.
+    assign read_ready[e] = cmd_pending[e] & phys_valid[e]
+                         & (state[e][OPEN] | state[e][READING] | state[e][FILLING] | state[e][MOVE_READ]);
+    assign write_ready[e] = cmd_pending[e] & phys_valid[e] & (state[e][WRITEBACK] | state[e][MOVE_WRITE]) & ~intake_busy[e];
   end
 
   logic                  pick_read_valid;
@@ -684,6 +690,16 @@
   assign present_lines = present[present_entry];
   assign wb_poison = poison[wb_entry][wb_line];
 
+  // regions with a valid entry, against which a key write is refused
+  always_comb begin
+    region_pending = '0;
+    for (int e = 0; e < DEPTH; e++) begin
+      if (!entry_free[e]) begin
+        region_pending[key[e][30:28]] = 1'b1;
+      end
+    end
+  end
+
   // status
   logic [4:0] used_entries;
 
@@ -732,6 +748,9 @@
     end
   end
 
+  // a scheduled command finds the media address of its entry written
+  mapped_before_command : assert property (@(posedge clk) disable iff (!rst_n) sched_taken |-> phys_valid[sched_entry]);
+
   // a merge or slot read finds exactly one entry
   single_hit : assert property (@(posedge clk) disable iff (!rst_n) lookup_valid & memory & ~lookup_miss |-> $onehot0(hit));
 
diff -ruN a/slice/randomizer.sv b/slice/randomizer.sv
--- a/slice/randomizer.sv
+++ b/slice/randomizer.sv
@@ -0,0 +1,121 @@
+module randomizer
+  import slice_pkg::*;
+#(
+  parameter int FIELD_BITS = 8
+) (
+  input  logic                  clk,
+  input  logic                  rst_n,
+
+  // K1 in [13:0], K2 in [27:14] and K3 in [41:28] of each region
+  input  logic [7:0][41:0]      region_key,
+
+  // request registers beside start-gap
+  input  logic                  request_valid,
+  input  logic [7:0]            request_region,
+  input  logic [27:0]           request_offset,
+  input  logic [4:0]            request_width,
+  input  logic [FIELD_BITS-1:0] request_fields,
+
+  // randomized offset, three stages later
+  output logic                  randomized_valid,
+  output logic [7:0]            randomized_region,
+  output logic [27:0]           randomized_offset,
+  output logic [FIELD_BITS-1:0] randomized_fields,
+  output logic                  busy
+);
+
+  // Regions come one-hot, so that a key is selected with no decode ahead
+  // of the sum.
+  function automatic logic [13:0] round_key(input logic [7:0] region, input int round);
+    round_key = '0;
+    for (int r = 0; r < 8; r++) begin
+      round_key = round_key | (region[r] ? region_key[r][14*round +: 14] : 14'd0);
+    end
+  endfunction
+
+  // stage 1: round 1 changes the odd half
+  logic [13:0] key_one;
+  logic [27:0] mask_one;
+  logic [13:0] odd_one;
+
+  assign key_one = round_key(request_region, 0);
+  assign mask_one = width_mask(request_width);
+  assign odd_one = feistel_round(odd_half(request_offset), even_half(request_offset), key_one, odd_half(mask_one));
+
+  logic                  round1_valid;
+  logic [7:0]            round1_region;
+  logic [4:0]            round1_width;
+  logic [13:0]           round1_even;
+  logic [13:0]           round1_odd;
+  logic [FIELD_BITS-1:0] round1_fields;
+
+  always_ff @(posedge clk) begin
+    round1_region <= request_region;
+    round1_width <= request_width;
+    round1_even <= even_half(request_offset);
+    round1_odd <= odd_one;
+    round1_fields <= request_fields;
+  end
+
+  // stage 2: round 2 changes the even half
+  logic [13:0] key_two;
+  logic [27:0] mask_two;
+  logic [13:0] even_two;
+
+  assign key_two = round_key(round1_region, 1);
+  assign mask_two = width_mask(round1_width);
+  assign even_two = feistel_round(round1_even, round1_odd, key_two, even_half(mask_two));
+
+  logic                  round2_valid;
+  logic [7:0]            round2_region;
+  logic [4:0]            round2_width;
+  logic [13:0]           round2_even;
+  logic [13:0]           round2_odd;
+  logic [FIELD_BITS-1:0] round2_fields;
+
+  always_ff @(posedge clk) begin
+    round2_region <= round1_region;
+    round2_width <= round1_width;
+    round2_even <= even_two;
+    round2_odd <= round1_odd;
+    round2_fields <= round1_fields;
+  end
+
+  // stage 3: round 3 changes the odd half again
+  logic [13:0] key_three;
+  logic [27:0] mask_three;
+  logic [13:0] odd_three;
+
+  assign key_three = round_key(round2_region, 2);
+  assign mask_three = width_mask(round2_width);
+  assign odd_three = feistel_round(round2_odd, round2_even, key_three, odd_half(mask_three));
+
+  always_ff @(posedge clk) begin
+    randomized_region <= round2_region;
+    randomized_offset <= join_halves(round2_even, odd_three);
+    randomized_fields <= round2_fields;
+  end
+
+  // the stages never stall
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      round1_valid <= 1'b0;
+      round2_valid <= 1'b0;
+      randomized_valid <= 1'b0;
+    end else begin
+      round1_valid <= request_valid;
+      round2_valid <= round1_valid;
+      randomized_valid <= round2_valid;
+    end
+  end
+
+  assign busy = round1_valid | round2_valid | randomized_valid;
+
+  // the three rounds of a request read one key set
+  for (genvar r = 0; r < 8; r++) begin : g_key_check
+    round_keys_stable : assert property (@(posedge clk) disable iff (!rst_n)
+      round2_valid & round2_region[r]
+      |-> (region_key[r] == $past(region_key[r])) & ($past(region_key[r]) == $past(region_key[r], 2)));
+  end
+
+endmodule
diff -ruN a/slice/req_in.sv b/slice/req_in.sv
--- a/slice/req_in.sv
+++ b/slice/req_in.sv
@@ -21,7 +21,7 @@
   output logic [15:0]  next_tag,
   output logic [33:0]  next_addr,
   output logic [1:0]   next_slot,
-  output logic [31:0]  next_data,
+  output logic [45:0]  next_data,
   input  logic         next_take,
 
   // line words for intake
@@ -152,7 +152,7 @@
   assign next_op = op_t'(slot_op[next_slot]);
   assign next_tag = slot_tag[next_slot];
   assign next_addr = slot_addr[next_slot];
-  assign next_data = slot_data[next_slot][0][31:0];
+  assign next_data = slot_data[next_slot][0][45:0];
   assign push = header & ~(bypass & next_take);
   assign pop = next_take & ~bypass;
   assign queue_sum = {1'b0, queue_head} + {1'b0, queue_count};
diff -ruN a/slice/slice_pkg.sv b/slice/slice_pkg.sv
--- a/slice/slice_pkg.sv
+++ b/slice/slice_pkg.sv
@@ -52,8 +52,9 @@
   localparam logic [8:0]  GROUP_REGION_SIZE   = 9'h003;
   localparam logic [8:0]  GROUP_REGION_START  = 9'h004;
   localparam logic [8:0]  GROUP_REGION_GAP    = 9'h005;
+  localparam logic [8:0]  GROUP_KEY           = 9'h020;
 
-  localparam logic [31:0] SLICE_ID_VALUE = 32'h4D53_0001;
+  localparam logic [31:0] SLICE_ID_VALUE = 32'h4D53_0002;
 
   // response beats of a frame kind
   function automatic logic [4:0] response_beats(input frame_t kind);
@@ -76,4 +77,45 @@
     endcase
   endfunction
 
+  // randomizer halves, by fixed wiring
+  function automatic logic [13:0] even_half(input logic [27:0] offset);
+    for (int i = 0; i < 14; i++) begin
+      even_half[i] = offset[2*i];
+    end
+  endfunction
+
+  function automatic logic [13:0] odd_half(input logic [27:0] offset);
+    for (int i = 0; i < 14; i++) begin
+      odd_half[i] = offset[2*i+1];
+    end
+  endfunction
+
+  function automatic logic [27:0] join_halves(input logic [13:0] even, input logic [13:0] odd);
+    for (int i = 0; i < 14; i++) begin
+      join_halves[2*i] = even[i];
+      join_halves[2*i+1] = odd[i];
+    end
+  endfunction
+
+  // one Feistel round, its sum cut to the width of the half that it changes
+  function automatic logic [13:0] feistel_round(input logic [13:0] target, input logic [13:0] source,
+                                                input logic [13:0] round_key, input logic [13:0] mask);
+    return target ^ ((source + round_key) & mask);
+  endfunction
+
+  // width of a region whose size is zero or a power of two
+  function automatic logic [4:0] size_width(input logic [27:0] size);
+    size_width = '0;
+    for (int i = 0; i < 28; i++) begin
+      size_width = size_width | (size[i] ? 5'(i) : 5'd0);
+    end
+  endfunction
+
+  // offset bits below the width
+  function automatic logic [27:0] width_mask(input logic [4:0] width);
+    for (int i = 0; i < 28; i++) begin
+      width_mask[i] = 5'(i) < width;
+    end
+  endfunction
+
 endpackage
diff -ruN a/slice/start_gap.sv b/slice/start_gap.sv
--- a/slice/start_gap.sv
+++ b/slice/start_gap.sv
@@ -1,4 +1,6 @@
-module start_gap #(
+module start_gap
+  import slice_pkg::*;
+#(
   parameter int ENTRY_BITS = 4
 ) (
   input  logic                  clk,
@@ -12,6 +14,7 @@
   input  logic [7:0]            start_write,
   input  logic [7:0]            gap_write,
   input  logic [27:0]           cfg_data,
+  input  logic [7:0][41:0]      region_key,
 
   // region of the lookup register, selected once for every reader
   input  logic                  lookup_valid,
@@ -30,6 +33,7 @@
   input  logic                  map_issue,
   input  logic                  map_move,
   input  logic                  write_counted,
+  output logic                  stages_busy,
 
   // mapping register
   output logic                  map_out_valid,
@@ -56,6 +60,7 @@
     MOVE_LOAD,
     MOVE_OFFSETS,
     MOVE_SUMS,
+    MOVE_UNMIX,
     MOVE_INJECT,
     MOVE_PASS,
     MOVE_RUN
@@ -86,34 +91,24 @@
   assign start_now = region_start[region];
   assign gap_now = region_gap[region];
 
-  // Offset before the gap, from the lookup register. Both sums are kept and
-  // the choice between them is made in the mapping cycle.
-  logic [27:0] shifted;
-  logic [28:0] wrapped;
-
-  assign shifted = lookup_key[27:0] + start_now;
-  assign wrapped = {1'b0, lookup_key[27:0]} + {1'b0, start_now} - {1'b0, size_now};
-
-  logic [27:0]           shifted_q;
-  logic [28:0]           wrapped_q;
-  logic [27:0]           unshifted_q;
-  logic [27:0]           gap_q;
-  logic [31:0]           base_q;
+  // request registers, loaded by the decision
   logic                  request_valid;
   logic [ENTRY_BITS-1:0] request_entry;
   logic                  request_issue;
   logic                  request_move;
   logic [1:0]            request_line;
+  logic [7:0]            request_region;
+  logic [27:0]           request_offset;
+  logic [4:0]            request_width;
 
   always_ff @(posedge clk) begin
-    shifted_q <= shifted;
-    wrapped_q <= wrapped;
-    gap_q <= gap_now;
-    base_q <= base_now;
     request_entry <= map_entry;
     request_issue <= map_issue;
     request_move <= map_move;
     request_line <= lookup_line;
+    request_region <= 8'b0000_0001 << region;
+    request_offset <= lookup_key[27:0];
+    request_width <= size_width(size_now);
   end
 
   always_ff @(posedge clk) begin
@@ -124,6 +119,90 @@
     end
   end
 
+  // three rounds on the region offset
+  logic                  randomized_valid;
+  logic [7:0]            randomized_region;
+  logic [27:0]           randomized_offset;
+  logic [ENTRY_BITS+3:0] randomized_fields;
+  logic                  randomizer_busy;
+
+  randomizer #(
+    .FIELD_BITS (ENTRY_BITS + 4)
+  ) u_randomizer (
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .region_key        (region_key),
+    .request_valid     (request_valid),
+    .request_region    (request_region),
+    .request_offset    (request_offset),
+    .request_width     (request_width),
+    .request_fields    ({request_entry, request_issue, request_move, request_line}),
+    .randomized_valid  (randomized_valid),
+    .randomized_region (randomized_region),
+    .randomized_offset (randomized_offset),
+    .randomized_fields (randomized_fields),
+    .busy              (randomizer_busy)
+  );
+
+  // Offset before the gap, from the randomized offset and its own region's
+  // pointers. Both sums are kept and the choice between them is made in the
+  // mapping cycle.
+  logic [27:0] stage_start;
+  logic [27:0] stage_size;
+  logic [27:0] stage_gap;
+  logic [31:0] stage_base;
+  logic [27:0] shifted;
+  logic [28:0] wrapped;
+
+  always_comb begin
+    stage_start = '0;
+    stage_size = '0;
+    stage_gap = '0;
+    stage_base = '0;
+    for (int r = 0; r < 8; r++) begin
+      if (randomized_region[r]) begin
+        stage_start = stage_start | region_start[r];
+        stage_size = stage_size | region_size[r];
+        stage_gap = stage_gap | region_gap[r];
+        stage_base = stage_base | region_base[r];
+      end
+    end
+  end
+
+  assign shifted = randomized_offset + stage_start;
+  assign wrapped = {1'b0, randomized_offset} + {1'b0, stage_start} - {1'b0, stage_size};
+
+  logic [27:0]           shifted_q;
+  logic [28:0]           wrapped_q;
+  logic [27:0]           unshifted_q;
+  logic [27:0]           gap_q;
+  logic [31:0]           base_q;
+  logic                  sums_valid;
+  logic [ENTRY_BITS-1:0] sums_entry;
+  logic                  sums_issue;
+  logic                  sums_move;
+  logic [1:0]            sums_line;
+
+  always_ff @(posedge clk) begin
+    shifted_q <= shifted;
+    wrapped_q <= wrapped;
+    gap_q <= stage_gap;
+    base_q <= stage_base;
+    {sums_entry, sums_issue, sums_move, sums_line} <= randomized_fields;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sums_valid <= 1'b0;
+    end else begin
+      sums_valid <= randomized_valid;
+    end
+  end
+
+  // Configuration writes wait until these stages are empty, because they
+  // read the keys and pointers up to four cycles after the decision.
+  assign stages_busy = request_valid | randomizer_busy | sums_valid;
+
   // physical block, past the gap and over the region base, both sums at once
   logic        past_gap;
   logic [31:0] below_sum;
@@ -138,16 +217,16 @@
     if (!rst_n) begin
       map_out_valid <= 1'b0;
     end else begin
-      map_out_valid <= request_valid;
+      map_out_valid <= sums_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    map_out_entry <= request_entry;
-    map_out_issue <= request_issue;
-    map_out_move <= request_move;
-    map_out_line <= request_line;
-    if (request_move) begin
+    map_out_entry <= sums_entry;
+    map_out_issue <= sums_issue;
+    map_out_move <= sums_move;
+    map_out_line <= sums_line;
+    if (sums_move) begin
       map_out_phys <= move_src_phys;
     end else begin
       map_out_phys <= past_gap ? above_sum : below_sum;
@@ -235,6 +314,7 @@
   logic load_clk;
   logic offsets_clk;
   logic sums_clk;
+  logic rounds_clk;
 
   clock_gate u_load_gate (
     .clk       (clk),
@@ -257,11 +337,23 @@
     .gated_clk (sums_clk)
   );
 
+  clock_gate u_rounds_gate (
+    .clk       (clk),
+    .enable    ((move_state == MOVE_SUMS) | (move_state == MOVE_UNMIX)),
+    .scan_en   (scan_en),
+    .gated_clk (rounds_clk)
+  );
+
+  // The keys are loaded once with the pointers, so the inverse rounds use
+  // the set under which the source was written.
+  logic [41:0] move_keys;
+
   always_ff @(posedge load_clk) begin
     move_size <= size_now;
     move_start_pointer <= start_now;
     move_gap <= gap_now;
     move_base <= base_now;
+    move_keys <= region_key[move_region];
   end
 
   always_ff @(posedge offsets_clk) begin
@@ -277,11 +369,44 @@
   assign gap_next = gap_zero ? move_size : source_unshifted;
 
   always_ff @(posedge sums_clk) begin
-    move_key <= {move_region, logical};
     move_src_phys <= move_base + {4'b0000, source_offset};
     move_dst_phys <= move_base + {4'b0000, target_offset};
   end
 
+  // The source holds a randomized offset. Rounds 3, 2 and 1, one a cycle,
+  // give back the region offset that keys the move. The round is kept
+  // one-hot in move_round, so that no state decode lies ahead of the sum.
+  logic [2:0]  move_round;
+  logic        round_even;
+  logic [13:0] round_target;
+  logic [13:0] round_source;
+  logic [13:0] round_key;
+  logic [27:0] round_mask;
+  logic [13:0] round_result;
+  logic [27:0] unmixed;
+
+  assign round_even = move_round[1];
+  assign round_target = round_even ? even_half(move_key[27:0]) : odd_half(move_key[27:0]);
+  assign round_source = round_even ? odd_half(move_key[27:0]) : even_half(move_key[27:0]);
+  assign round_mask = width_mask(size_width(move_size));
+  assign round_key = ({14{move_round[2]}} & move_keys[41:28])
+                   | ({14{move_round[1]}} & move_keys[27:14])
+                   | ({14{move_round[0]}} & move_keys[13:0]);
+  assign round_result = feistel_round(round_target, round_source, round_key,
+                                      round_even ? even_half(round_mask) : odd_half(round_mask));
+  assign unmixed = round_even ? join_halves(round_result, odd_half(move_key[27:0]))
+                              : join_halves(even_half(move_key[27:0]), round_result);
+
+  always_ff @(posedge rounds_clk) begin
+    if (move_state == MOVE_SUMS) begin
+      move_key <= {move_region, logical};
+      move_round <= 3'b100;
+    end else begin
+      move_key <= {move_region, unmixed};
+      move_round <= move_round >> 1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       move_state <= MOVE_IDLE;
@@ -303,7 +428,12 @@
           move_state <= MOVE_SUMS;
         end
         MOVE_SUMS: begin
-          move_state <= MOVE_INJECT;
+          move_state <= MOVE_UNMIX;
+        end
+        MOVE_UNMIX: begin
+          if (move_round[0]) begin
+            move_state <= MOVE_INJECT;
+          end
         end
         MOVE_INJECT: begin
           if (move_taken) begin
@@ -320,9 +450,6 @@
             move_state <= MOVE_IDLE;
           end
         end
-        default: begin
-          move_state <= MOVE_IDLE;
-        end
       endcase
     end
   end
@@ -388,4 +515,31 @@
     assign region_gap[r] = gap_word;
   end
 
+  // physical block of a region offset, by the forward rounds and start-gap
+  function automatic logic [31:0] mapped_block(input logic [27:0] offset, input logic [41:0] keys, input logic [27:0] size,
+                                               input logic [27:0] start, input logic [27:0] gap, input logic [31:0] base);
+    logic [27:0] mask;
+    logic [13:0] even;
+    logic [13:0] odd;
+    logic [28:0] position;
+    mask = width_mask(size_width(size));
+    even = even_half(offset);
+    odd = feistel_round(odd_half(offset), even, keys[13:0], odd_half(mask));
+    even = feistel_round(even, odd, keys[27:14], even_half(mask));
+    odd = feistel_round(odd, even, keys[41:28], odd_half(mask));
+    position = {1'b0, join_halves(even, odd)} + {1'b0, start};
+    if (position >= {1'b0, size}) begin
+      position = position - {1'b0, size};
+    end
+    if (position >= {1'b0, gap}) begin
+      position = position + 29'd1;
+    end
+    return base + 32'(position);
+  endfunction
+
+  // the move reads the block that its own key maps to
+  move_source_maps : assert property (@(posedge clk) disable iff (!rst_n)
+    move_request
+    |-> move_src_phys == mapped_block(move_key[27:0], move_keys, move_size, move_start_pointer, move_gap, move_base));
+
 endmodule
diff -ruN a/slice/table_cache.sv b/slice/table_cache.sv
--- a/slice/table_cache.sv
+++ b/slice/table_cache.sv
@@ -11,7 +11,7 @@
   input  logic [15:0] next_tag,
   input  logic [33:0] next_addr,
   input  logic [1:0]  next_slot,
-  input  logic [31:0] next_data,
+  input  logic [45:0] next_data,
   output logic        next_take,
 
   // gap move, entering as a request of its own
@@ -46,7 +46,7 @@
   output logic [15:0] lookup_tag,
   output logic [1:0]  lookup_slot,
   output logic [11:0] lookup_index,
-  output logic [31:0] lookup_data,
+  output logic [45:0] lookup_data,
   output logic [28:0] lookup_block,
   output logic [3:0]  lookup_usable,
   input  logic        accept,
@@ -76,7 +76,7 @@
   logic [15:0] rd_tag;
   logic [33:0] rd_addr;
   logic [1:0]  rd_slot;
-  logic [31:0] rd_data;
+  logic [45:0] rd_data;
   logic        rd_fresh;
   logic        rd_lookup;
   logic        rd_advance;
