package slice_pkg;

  // request operation down the lookup pipeline
  typedef enum logic [2:0] {
    OP_READ      = 3'd0,
    OP_WRITE     = 3'd1,
    OP_CFG_READ  = 3'd2,
    OP_CFG_WRITE = 3'd3,
    OP_OTHER     = 3'd4,
    OP_MOVE      = 3'd5
  } op_t;

  // media frame kinds, as recorded between issue and response
  typedef enum logic [2:0] {
    FRAME_LINE_READ  = 3'd0,
    FRAME_FILL       = 3'd1,
    FRAME_MOVE_READ  = 3'd2,
    FRAME_WRITE_BACK = 3'd3,
    FRAME_MOVE_WRITE = 3'd4,
    FRAME_TABLE      = 3'd5,
    FRAME_NONE       = 3'd7
  } frame_t;

  // header command field
  localparam logic [3:0] CMD_BLOCK_READ  = 4'd1;
  localparam logic [3:0] CMD_LINE_READ   = 4'd2;
  localparam logic [3:0] CMD_BLOCK_WRITE = 4'd3;
  localparam logic [3:0] CMD_TABLE_READ  = 4'd4;

  // Check symbol p1 is held low so that the abort beat lies two symbols from
  // every codeword. With all ones it would be one symbol error from a data word.
  localparam logic [143:0] ABORT_BEAT = {8'h00, {136{1'b1}}};

  // completion status
  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_UNCORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd2;

  // configuration register indices
  localparam logic [11:0] REG_SLICE_ID        = 12'h000;
  localparam logic [11:0] REG_TABLE_BASE      = 12'h001;
  localparam logic [11:0] REG_IDLE_LIMIT      = 12'h002;
  localparam logic [11:0] REG_FLUSH           = 12'h003;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_ERR_CORRECTED   = 12'h005;
  localparam logic [11:0] REG_ERR_UNCORRECTED = 12'h006;
  localparam logic [11:0] REG_TABLE_MISSES    = 12'h007;
  localparam logic [11:0] REG_GAP_MOVES       = 12'h008;

  // per-region groups of eight, by index[11:3]
  localparam logic [8:0]  GROUP_REGION_BASE   = 9'h002;
  localparam logic [8:0]  GROUP_REGION_SIZE   = 9'h003;
  localparam logic [8:0]  GROUP_REGION_START  = 9'h004;
  localparam logic [8:0]  GROUP_REGION_GAP    = 9'h005;

  localparam logic [31:0] SLICE_ID_VALUE = 32'h4D53_0001;

  // response beats of a frame kind
  function automatic logic [4:0] response_beats(input frame_t kind);
    case (kind)
      FRAME_LINE_READ: return 5'd4;
      FRAME_FILL:      return 5'd16;
      FRAME_MOVE_READ: return 5'd16;
      default:         return 5'd1;
    endcase
  endfunction

  function automatic logic [3:0] frame_command(input frame_t kind);
    case (kind)
      FRAME_LINE_READ:  return CMD_LINE_READ;
      FRAME_FILL:       return CMD_BLOCK_READ;
      FRAME_MOVE_READ:  return CMD_BLOCK_READ;
      FRAME_WRITE_BACK: return CMD_BLOCK_WRITE;
      FRAME_MOVE_WRITE: return CMD_BLOCK_WRITE;
      default:          return CMD_TABLE_READ;
    endcase
  endfunction

endpackage
