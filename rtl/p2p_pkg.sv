package p2p_pkg;

  // widths and table sizes
  localparam int PAGE_W = 52;
  localparam int HDR_W = 128;
  localparam int DATA_W = 512;
  localparam int SLOT_W = 4;
  localparam int NSLOT = 16;
  localparam int NWIN = 16;
  localparam int WALK_W = 6;
  localparam int NWALK = 64;
  localparam int PARK_W = 6;
  localparam int NPARK = 64;
  localparam int BEAT_W = 8;
  localparam int NBEAT = 256;
  localparam int PORT_W = 3;
  localparam int NPORT = 8;
  localparam int FAULT_W = 3;
  localparam int RID_W = 16;
  localparam int SET_W = 8;
  localparam int NWAY = 4;
  localparam int PTW_W = 96;
  localparam int NCNT = 8;
  localparam int CNT_W = 64;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PTR_W = 3;

  // fault codes
  localparam logic [FAULT_W-1:0] FAULT_NONE = 3'd0;
  localparam logic [FAULT_W-1:0] FAULT_NO_SLOT = 3'd1;
  localparam logic [FAULT_W-1:0] FAULT_UNSUPPORTED = 3'd2;
  localparam logic [FAULT_W-1:0] FAULT_WALK = 3'd3;
  localparam logic [FAULT_W-1:0] FAULT_PERM = 3'd4;
  localparam logic [FAULT_W-1:0] FAULT_NO_WINDOW = 3'd5;
  localparam logic [FAULT_W-1:0] FAULT_PORT = 3'd6;

  // header dword 0
  localparam int HDR_FMT_HI = 127;
  localparam int HDR_FMT_LO = 125;
  localparam int HDR_TYPE_HI = 124;
  localparam int HDR_TYPE_LO = 120;
  localparam int HDR_T9 = 119;
  localparam int HDR_TC_HI = 118;
  localparam int HDR_TC_LO = 116;
  localparam int HDR_T8 = 115;
  localparam int HDR_ATTR2 = 114;
  localparam int HDR_TD = 111;
  localparam int HDR_EP = 110;
  localparam int HDR_ATTR_HI = 109;
  localparam int HDR_ATTR_LO = 108;
  localparam int HDR_AT_HI = 107;
  localparam int HDR_AT_LO = 106;
  localparam int HDR_LEN_HI = 105;
  localparam int HDR_LEN_LO = 96;

  // header dword 1
  localparam int HDR_RID_HI = 95;
  localparam int HDR_RID_LO = 80;
  localparam int HDR_TAG_HI = 79;
  localparam int HDR_TAG_LO = 72;
  localparam int HDR_LAST_BE_HI = 71;
  localparam int HDR_LAST_BE_LO = 68;
  localparam int HDR_FIRST_BE_HI = 67;
  localparam int HDR_FIRST_BE_LO = 64;

  // header dwords 2 and 3
  localparam int HDR_ADDR3_HI = 63;
  localparam int HDR_ADDR3_LO = 34;
  localparam int HDR_PH3_HI = 33;
  localparam int HDR_PH3_LO = 32;
  localparam int HDR_ADDR_HI_HI = 63;
  localparam int HDR_ADDR_HI_LO = 32;
  localparam int HDR_ADDR4_HI = 31;
  localparam int HDR_ADDR4_LO = 2;
  localparam int HDR_PH4_HI = 1;
  localparam int HDR_PH4_LO = 0;

  // header codes
  localparam logic [2:0] FMT_3DW_NODATA = 3'b000;
  localparam logic [2:0] FMT_4DW_NODATA = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA = 3'b011;
  localparam logic [4:0] TYPE_MEM = 5'b00000;
  localparam logic [4:0] TYPE_MEM_LOCKED = 5'b00001;
  localparam logic [4:0] TYPE_IO = 5'b00010;
  localparam logic [4:0] TYPE_CFG0 = 5'b00100;
  localparam logic [4:0] TYPE_CFG1 = 5'b00101;
  localparam logic [4:0] TYPE_CPL = 5'b01010;
  localparam logic [4:0] TYPE_FETCH_ADD = 5'b01100;
  localparam logic [4:0] TYPE_SWAP = 5'b01101;
  localparam logic [4:0] TYPE_CAS = 5'b01110;
  localparam logic [2:0] CPL_STATUS_UR = 3'b001;

  // header fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] hdr_fmt(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_FMT_HI:HDR_FMT_LO];
  endfunction

  function automatic logic [4:0] hdr_type(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_TYPE_HI:HDR_TYPE_LO];
  endfunction

  function automatic logic [9:0] hdr_length(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_LEN_HI:HDR_LEN_LO];
  endfunction

  function automatic logic [RID_W-1:0] hdr_rid(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_RID_HI:HDR_RID_LO];
  endfunction

  function automatic logic [7:0] hdr_tag(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_TAG_HI:HDR_TAG_LO];
  endfunction

  function automatic logic hdr_is_4dw(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_FMT_LO];
  endfunction

  function automatic logic hdr_has_data(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_FMT_LO+1];
  endfunction

  function automatic logic hdr_is_mrd(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_FMT_HI:HDR_FMT_LO+1] == 2'b00 && hdr[HDR_TYPE_HI:HDR_TYPE_LO] == TYPE_MEM;
  endfunction

  function automatic logic hdr_is_mwr(input logic [HDR_W-1:0] hdr);
    return hdr[HDR_FMT_HI:HDR_FMT_LO+1] == 2'b01 && hdr[HDR_TYPE_HI:HDR_TYPE_LO] == TYPE_MEM;
  endfunction

  // requests that are answered: memory reads, locked reads, io and configuration requests, atomic operations
  function automatic logic hdr_non_posted(input logic [HDR_W-1:0] hdr);
    logic [2:0] fmt;
    logic       answered;
    fmt = hdr[HDR_FMT_HI:HDR_FMT_LO];
    case (hdr[HDR_TYPE_HI:HDR_TYPE_LO])
      TYPE_MEM, TYPE_MEM_LOCKED: answered = (fmt[2:1] == 2'b00);
      TYPE_IO, TYPE_CFG0, TYPE_CFG1: answered = (fmt == FMT_3DW_NODATA) || (fmt == FMT_3DW_DATA);
      TYPE_FETCH_ADD, TYPE_SWAP, TYPE_CAS: answered = (fmt[2:1] == 2'b01);
      default: answered = 1'b0;
    endcase
    return answered;
  endfunction

  // disabled bytes below the first enabled one, and above the last one
  function automatic logic [1:0] be_leading(input logic [3:0] be);
    logic [1:0] bytes;
    if (be[0]) begin
      bytes = 2'd0;
    end else if (be[1]) begin
      bytes = 2'd1;
    end else if (be[2]) begin
      bytes = 2'd2;
    end else begin
      bytes = {be[3], be[3]};
    end
    return bytes;
  endfunction

  function automatic logic [1:0] be_trailing(input logic [3:0] be);
    logic [1:0] bytes;
    if (be[3]) begin
      bytes = 2'd0;
    end else if (be[2]) begin
      bytes = 2'd1;
    end else if (be[1]) begin
      bytes = 2'd2;
    end else begin
      bytes = 2'd3;
    end
    return bytes;
  endfunction

  // Completion byte count: the bytes a read asks for, a one-dword read with no byte enabled counting 1, and
  // the operand size of an atomic operation, half the payload for a compare and swap.
  function automatic logic [11:0] hdr_cpl_byte_count(input logic [HDR_W-1:0] hdr);
    logic [9:0]  length;
    logic [3:0]  first_be;
    logic [3:0]  end_be;
    logic [2:0]  disabled;
    logic [11:0] count;
    length = hdr[HDR_LEN_HI:HDR_LEN_LO];
    first_be = hdr[HDR_FIRST_BE_HI:HDR_FIRST_BE_LO];
    end_be = (length == 10'd1) ? first_be : hdr[HDR_LAST_BE_HI:HDR_LAST_BE_LO];
    disabled = {1'b0, be_leading(first_be)} + {1'b0, be_trailing(end_be)};
    if (hdr_is_mrd(hdr)) begin
      count = {length, 2'b00} - {9'd0, disabled};
    end else if (hdr[HDR_TYPE_HI:HDR_TYPE_LO] == TYPE_CAS) begin
      count = {length == 10'd0, length, 1'b0};
    end else if (hdr[HDR_TYPE_HI:HDR_TYPE_LO] == TYPE_FETCH_ADD || hdr[HDR_TYPE_HI:HDR_TYPE_LO] == TYPE_SWAP) begin
      count = {length, 2'b00};
    end else begin
      count = 12'd4;
    end
    return count;
  endfunction

  // completion lower address, zero but for a memory read
  function automatic logic [6:0] hdr_cpl_lower_address(input logic [HDR_W-1:0] hdr);
    logic [4:0] dword;
    dword = hdr[HDR_FMT_LO] ? hdr[HDR_ADDR4_LO+4:HDR_ADDR4_LO] : hdr[HDR_ADDR3_LO+4:HDR_ADDR3_LO];
    return hdr_is_mrd(hdr) ? {dword, be_leading(hdr[HDR_FIRST_BE_HI:HDR_FIRST_BE_LO])} : 7'd0;
  endfunction

  // byte address 63:0, upper half zero for 3dw
  function automatic logic [63:0] hdr_address(input logic [HDR_W-1:0] hdr);
    logic [63:0] address;
    if (hdr[HDR_FMT_LO]) begin
      address = {hdr[HDR_ADDR_HI_HI:HDR_ADDR_HI_LO], hdr[HDR_ADDR4_HI:HDR_ADDR4_LO], 2'b00};
    end else begin
      address = {32'd0, hdr[HDR_ADDR3_HI:HDR_ADDR3_LO], 2'b00};
    end
    return address;
  endfunction

  function automatic logic [PAGE_W-1:0] hdr_iova_page(input logic [HDR_W-1:0] hdr);
    logic [63:0] address;
    address = hdr_address(hdr);
    return address[63:12];
  endfunction

  function automatic logic [1:0] hdr_ph(input logic [HDR_W-1:0] hdr);
    logic [1:0] ph;
    if (hdr[HDR_FMT_LO]) begin
      ph = hdr[HDR_PH4_HI:HDR_PH4_LO];
    end else begin
      ph = hdr[HDR_PH3_HI:HDR_PH3_LO];
    end
    return ph;
  endfunction

  // data beats of a write, length 0 means 1024 dwords
  function automatic logic [6:0] hdr_beats(input logic [HDR_W-1:0] hdr);
    logic [10:0] dwords;
    logic [10:0] beats;
    dwords = {hdr[HDR_LEN_HI:HDR_LEN_LO] == 10'd0, hdr[HDR_LEN_HI:HDR_LEN_LO]};
    beats = (dwords + 11'd15) >> 4;
    return beats[6:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // walker link
  localparam int PTW_KIND_HI = 95;
  localparam int PTW_KIND_LO = 94;
  localparam int PTW_ID_HI = 93;
  localparam int PTW_ID_LO = 88;
  localparam int PTW_REQ_SLOT_HI = 87;
  localparam int PTW_REQ_SLOT_LO = 84;
  localparam int PTW_REQ_RID_HI = 83;
  localparam int PTW_REQ_RID_LO = 68;
  localparam int PTW_RSP_STATUS_HI = 87;
  localparam int PTW_RSP_STATUS_LO = 86;
  localparam int PTW_RSP_PERM_WRITE = 85;
  localparam int PTW_RSP_PERM_READ = 84;
  localparam int PTW_PAGE_HI = 51;
  localparam int PTW_PAGE_LO = 0;
  localparam logic [1:0] PTW_KIND_WALK = 2'b00;
  localparam logic [1:0] PTW_KIND_FLUSH = 2'b01;
  localparam logic [1:0] PTW_STATUS_OK = 2'b00;
  localparam logic [1:0] PTW_STATUS_FAULT = 2'b01;

  // iotlb words
  localparam int TAG_VALID = 63;
  localparam int TAG_SLOT_HI = 62;
  localparam int TAG_SLOT_LO = 59;
  localparam int TAG_PAGE_HI = 58;
  localparam int TAG_PAGE_LO = 15;
  localparam int TLB_PERM_READ = 52;
  localparam int TLB_PERM_WRITE = 53;

  // invalidation kinds
  localparam logic [1:0] INV_NONE = 2'd0;
  localparam logic [1:0] INV_ALL = 2'd1;
  localparam logic [1:0] INV_SLOT = 2'd2;
  localparam logic [1:0] INV_PAGE = 2'd3;

  // counter numbers
  localparam int CNT_INGRESS_TLP = 0;
  localparam int CNT_HIT = 1;
  localparam int CNT_MISS = 2;
  localparam int CNT_WALK = 3;
  localparam int CNT_REPLAY = 4;
  localparam int CNT_FAULT = 5;
  localparam int CNT_EGRESS_TLP = 6;
  localparam int CNT_INV_DONE = 7;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_INV_CMD = 12'h010;
  localparam logic [11:0] REG_INV_PAGE_LO = 12'h014;
  localparam logic [11:0] REG_INV_PAGE_HI = 12'h018;
  localparam logic [11:0] REG_INV_STATUS = 12'h01C;
  localparam logic [11:0] REG_FAULT_LOG = 12'h020;
  localparam logic [11:0] REG_FAULT_RID = 12'h024;
  localparam logic [11:0] REG_FAULT_PAGE_LO = 12'h028;
  localparam logic [11:0] REG_FAULT_PAGE_HI = 12'h02C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_SLOT_BASE = 12'h100;
  localparam logic [11:0] REG_WIN_BASE = 12'h200;
  localparam logic [11:0] REG_CNT_BASE = 12'h300;
  localparam logic [31:0] ID_VALUE = 32'h48503250;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
