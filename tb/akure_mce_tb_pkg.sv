// Formats, reference checks and the write record of the Akure-MCE testbench
`timescale 1ns/1ps
package akure_mce_tb_pkg;

  // Must match the design's default
  localparam int OWT_ENTRIES = 42;

  localparam int LINK_POOL    = 16;
  localparam int RX_CREDITS   = 8;
  localparam int PEER_LOG_MAX = 1024;
  localparam int STAGING      = 8;
  localparam int CLEAR_CYCLES = 256;
  // Cycles a reset needs to reach the port registers through its synchronizer
  localparam int CORE_GRACE   = 6;
  localparam int AXI_GRACE    = 10;
  // Edges from an ACK at link_rx to host_ack_valid, with no contention
  localparam int HOST_ACK_LATENCY = 5;
  // Cycles before the peer's LINK_RESET reaches link_rx within which a RETIRE
  // command's AXI handover may still meet the LINK_RESET in transmit (there it
  // is refused and counted, while an earlier one is dropped without a count)
  localparam int RETIRE_NEAR = 4;

  typedef enum int {ACK_RANDOM, ACK_FROM_FIRST, ACK_HOLD} ack_mode_e;

  // Link message types
  localparam logic [3:0] MSG_NONE       = 4'd0;
  localparam logic [3:0] MSG_WRITE      = 4'd1;
  localparam logic [3:0] MSG_LOG        = 4'd2;
  localparam logic [3:0] MSG_ACK        = 4'd3;
  localparam logic [3:0] MSG_RETIRE     = 4'd4;
  localparam logic [3:0] MSG_LINK_RESET = 4'd5;
  localparam logic [3:0] MSG_HELD       = 4'd6;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_EVENTS        = 12'h00C;
  localparam logic [11:0] REG_COMMAND       = 12'h010;
  localparam logic [11:0] REG_RETIRE        = 12'h014;
  localparam logic [11:0] REG_GUARD_ERRORS  = 12'h020;
  localparam logic [11:0] REG_REFTAG_ERRORS = 12'h024;
  localparam logic [11:0] REG_ACK_DROPS     = 12'h028;
  localparam logic [11:0] REG_LOG_DROPS     = 12'h02C;
  localparam logic [11:0] REG_RETIRE_ERRORS = 12'h030;
  localparam logic [11:0] REG_ABORTS        = 12'h034;
  localparam logic [11:0] REG_PEER_LOG      = 12'h040;
  localparam logic [11:0] REG_LOG_COUNT     = 12'h044;
  localparam logic [11:0] REG_OPEN_WRITES   = 12'h048;
  localparam logic [11:0] REG_EPOCH         = 12'h04C;
  localparam logic [11:0] REG_REPLAYED      = 12'h050;
  localparam logic [11:0] REG_OWT_SELECT    = 12'h060;
  localparam logic [11:0] REG_OWT_ENTRY     = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h4D434531;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Error counters, in register order
  localparam int CNT_GUARD  = 0;
  localparam int CNT_REFTAG = 1;
  localparam int CNT_ACK    = 2;
  localparam int CNT_LOG    = 3;
  localparam int CNT_RETIRE = 4;
  localparam int CNT_ABORT  = 5;
  localparam int NUM_COUNTERS = 6;

  // Host write faults
  typedef enum int {
    FAULT_NONE,
    FAULT_GUARD,
    FAULT_REFTAG,
    FAULT_BOTH,
    FAULT_SHORT,
    FAULT_LONG
  } fault_e;

  // Write life cycle as seen at the ports
  typedef enum int {
    W_QUEUED,
    W_INTAKE,
    W_DONE,
    W_SENT,
    W_RACKED,
    W_HACKED,
    W_LOST,
    W_ABORT_DUE,
    W_RACK_OR_ABORT
  } wstate_e;

  // CRC16 T10-DIF
  logic [15:0] crc_table [256];

  function automatic void crc_init();
    /*verilator unroll_disable*/
    for (int b = 0; b < 256; b++) begin
      logic [15:0] c;
      c = 16'(b) << 8;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        c = c[15] ? ((c << 1) ^ 16'h8BB7) : (c << 1);
      crc_table[b] = c;
    end
  endfunction

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc_table[crc[15:8] ^ data];
  endfunction

  function automatic logic [15:0] crc_beat(logic [15:0] crc, logic [511:0] beat);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++)
      crc = crc_byte(crc, beat[8*k +: 8]);
    return crc;
  endfunction

  // Beat data, recomputed wherever it is checked
  function automatic logic [511:0] beat_data(int unsigned id, int unsigned beat);
    logic [511:0] d;
    logic [31:0] x;
    x = (id * 32'h9E3779B1) ^ (beat * 32'h85EBCA77) ^ 32'h2545F491;
    if (x == 0)
      x = 32'h1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      d[32*i +: 32] = x;
    end
    return d;
  endfunction

  // Message builders
  function automatic logic [127:0] make_record(logic [3:0] kind, int entry, logic [7:0] epoch,
                                               logic [23:0] seq, logic [8:0] volume, logic [47:0] lba,
                                               logic [2:0] sectors_m1, logic [23:0] cache_addr);
    logic [127:0] m;
    m = '0;
    m[127:124] = kind;
    m[123:118] = 6'(entry);
    m[117:110] = epoch;
    m[109:86]  = seq;
    m[85:77]   = volume;
    m[76:29]   = lba;
    m[28:26]   = sectors_m1;
    m[25:2]    = cache_addr;
    return m;
  endfunction

  // The switch returns bits 123:77 of the WRITE header: entry, epoch,
  // sequence and volume, the other bits zero
  function automatic logic [127:0] make_ack(int entry, logic [7:0] epoch, logic [23:0] seq, logic [8:0] volume);
    logic [127:0] m;
    m = '0;
    m[127:124] = MSG_ACK;
    m[123:118] = 6'(entry);
    m[117:110] = epoch;
    m[109:86]  = seq;
    m[85:77]   = volume;
    return m;
  endfunction

  function automatic logic [127:0] make_count_msg(logic [3:0] kind, int count);
    logic [127:0] m;
    m = '0;
    m[127:124] = kind;
    m[10:0] = 11'(count);
    return m;
  endfunction

  function automatic bit ranges_overlap(logic [47:0] a_lba, int a_sectors, logic [47:0] b_lba, int b_sectors);
    logic [48:0] a_end;
    logic [48:0] b_end;
    a_end = {1'b0, a_lba} + 49'(a_sectors) - 49'd1;
    b_end = {1'b0, b_lba} + 49'(b_sectors) - 49'd1;
    return ({1'b0, a_lba} <= b_end) && ({1'b0, b_lba} <= a_end);
  endfunction

  // One host write and everything the ports have shown of it
  class host_write;
    int unsigned id;
    logic [15:0] tag;
    logic [2:0]  queue;
    logic [2:0]  sectors_m1;
    logic [8:0]  volume;
    logic [47:0] lba;
    logic [23:0] cache_addr;
    fault_e      fault;
    int          fault_sector;
    int          beats;
    logic [63:0] pi [8];
    int          status;
    wstate_e     state;
    longint      first_cycle;
    longint      done_cycle;
    longint      send_cycle;
    longint      last_send_cycle;
    longint      rack_cycle;
    longint      hack_cycle;
    int          entry;
    logic [7:0]  epoch;
    logic [23:0] seq;
    int          beats_sent;
    int          beats_cached;
    int          ack_status;
    bit          hold_ack;
    int          older [$];

    function new(int unsigned id);
      this.id = id;
      state = W_QUEUED;
      first_cycle = -1;
      done_cycle = -1;
      send_cycle = -1;
      last_send_cycle = -1;
      rack_cycle = -1;
      hack_cycle = -1;
      entry = -1;
      ack_status = -1;
    endfunction

    function int sectors();
      return int'(sectors_m1) + 1;
    endfunction

    function bit good();
      return status == 0;
    endfunction

    function logic [127:0] desc();
      logic [127:0] d;
      d = '0;
      d[15:0]   = tag;
      d[18:16]  = queue;
      d[21:19]  = sectors_m1;
      d[30:22]  = volume;
      d[79:32]  = lba;
      d[103:80] = cache_addr;
      return d;
    endfunction

    // Protection information and the expected status
    function void prepare();
      logic [15:0] crc;
      beats = 8 * sectors();
      if (fault == FAULT_SHORT)
        beats = (fault_sector > 0) ? fault_sector : beats - 3;
      if (fault == FAULT_LONG)
        beats = (fault_sector > 0) ? fault_sector : beats + 5;
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        crc = 16'h0000;
        /*verilator unroll_disable*/
        for (int b = 0; b < 8; b++)
          crc = crc_beat(crc, beat_data(id, 8 * s + b));
        pi[s][63:48] = crc;
        pi[s][47:32] = 16'(id * 7 + s);
        pi[s][31:0]  = 32'(lba + 48'(s));
      end
      if (fault == FAULT_GUARD || fault == FAULT_BOTH)
        pi[fault_sector][63:48] ^= 16'h0001 << (id % 16);
      if (fault == FAULT_REFTAG || fault == FAULT_BOTH)
        pi[fault_sector][31:0] ^= 32'h0000_0100;
      case (fault)
        FAULT_NONE:   status = 0;
        FAULT_REFTAG: status = 2;
        default:      status = 1;
      endcase
    endfunction

    function logic [63:0] beat_pi(int beat);
      if (beat % 8 == 7 && beat < 64)
        return pi[beat / 8];
      return {beat_data(id ^ 32'h5A5A, beat)[63:0]};
    endfunction
  endclass

endpackage
