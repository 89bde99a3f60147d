module cpl_lane #(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [15:0]  beat_tag,
  input  logic [1:0]   beat_status,
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  input  logic         reserve,
  output logic         open,

  output logic         head_ready,
  output logic [255:0] head_data,
  output logic [15:0]  head_tag,
  output logic [1:0]   head_status,
  output logic         head_last,
  input  logic         pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ENTRY = 256 + 16 + 2 + 1;

  function automatic logic [1:0] worse(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // word pairing
  logic         beat_odd;
  logic [127:0] low_word;
  logic [1:0]   run_status;
  logic         push;
  logic         low_load;
  logic [ENTRY-1:0] entry_in;

  assign push = beat_valid & (beat_odd | beat_last);
  assign low_load = beat_valid & !beat_odd & !beat_last;
  assign entry_in = {beat_odd ? beat_data : 128'd0,
                     beat_odd ? low_word : beat_data,
                     beat_tag,
                     worse(run_status, beat_status),
                     beat_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_odd <= 1'b0;
      run_status <= 2'd0;
    end else if (beat_valid) begin
      beat_odd <= !beat_odd & !beat_last;
      run_status <= beat_last ? 2'd0 : worse(run_status, beat_status);
    end
  end

  logic low_clk;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= beat_data;
  end

  // queue pointers
  logic [DEPTH_LOG2-1:0] write_index;
  logic [DEPTH_LOG2-1:0] read_index;
  logic [DEPTH_LOG2-1:0] next_index;
  logic [DEPTH_LOG2:0]   complete;
  logic                  entry_first;

  assign next_index = read_index + DEPTH_LOG2'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      complete <= '0;
      entry_first <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + DEPTH_LOG2'(1);
        entry_first <= beat_last;
      end
      if (pop) begin
        read_index <= next_index;
      end
      complete <= complete + (DEPTH_LOG2 + 1)'(push & beat_last) - (DEPTH_LOG2 + 1)'(pop & head_last);
    end
  end

  // Each grant reserves two entries, as the length of the completion is not
  // known until its last beat. A completion of one entry gives the other back.
  logic [DEPTH_LOG2:0] space;
  logic [1:0]          cooldown;
  logic                release_spare;

  assign release_spare = push & beat_last & entry_first;
  assign open = (space >= (DEPTH_LOG2 + 1)'(2)) && (cooldown == 2'd0);

  // A slice sends at most four beats from the third cycle after the grant
  // decision, so a lane takes its next grant four cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= (DEPTH_LOG2 + 1)'(DEPTH);
      cooldown <= 2'd0;
    end else begin
      space <= space - (reserve ? (DEPTH_LOG2 + 1)'(2) : '0) + (DEPTH_LOG2 + 1)'(pop) + (DEPTH_LOG2 + 1)'(release_spare);
      if (reserve) begin
        cooldown <= 2'd3;
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  // queue entries
  logic [ENTRY-1:0] entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [ENTRY-1:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index == DEPTH_LOG2'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_in;
    end

    assign entries[index] = entry;
  end

  // the status of a completion is carried by its last entry
  logic [1:0] next_status;

  assign head_ready = complete != '0;
  assign {head_data, head_tag} = entries[read_index][ENTRY-1:3];
  assign head_last = entries[read_index][0];
  assign next_status = entries[next_index][2:1];
  assign head_status = head_last ? entries[read_index][2:1] : next_status;

endmodule
