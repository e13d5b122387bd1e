// ============================================================================
// l2p_host_memory.sv : sparse host memory and flash window contents
// ============================================================================
package l2p_host_memory;

  // ---- address map --------------------------------------------------------
  // Directories sit below 2^46, host segments in [2^46, 2^47) and the flash
  // window at 2^47 and above, so every address decodes to one owner.
  // Table t of namespace ns has DIR_BASE = dir_region + t*'h4000 + ns*'h40,
  // a 4 MB region of 2^20 pointers. Tables 0, 1 and 2 differ in one base bit.
  localparam logic [31:0] TABLE_STRIDE = 32'h4000;
  localparam int TABLES = 4;

  logic [31:0]     dir_region   = 32'h0000_1000;
  logic [30:0]     flash_base   = 31'h4000_0000;
  longint unsigned content_seed = 64'h2545_F491_4F6C_DD1D;
  int unsigned     unmapped_per_256 = 12;
  int unsigned     flash_per_256    = 24;

  // ---- landed writes, per word address ------------------------------------
  typedef struct packed {
    logic [63:0] seq;
    logic [31:0] value;
  } write_t;

  write_t history[longint unsigned][$];

  // ---- hashing --------------------------------------------------------------
  function automatic longint unsigned mix(longint unsigned x);
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // ---- geometry -------------------------------------------------------------
  function automatic logic [1:0] slice_of(logic [3:0] ns, logic [30:0] line);
    return line[1:0] ^ line[9:8] ^ ns[1:0];
  endfunction

  function automatic logic [5:0] set_of(logic [3:0] ns, logic [30:0] line);
    return line[7:2] ^ line[13:8] ^ {2'b00, ns};
  endfunction

  function automatic logic [7:0] dir_set_of(logic [3:0] ns, logic [19:0] segment);
    return segment[8:1] ^ {ns, 4'b0000};
  endfunction

  // ---- directory tables -----------------------------------------------------
  function automatic logic [31:0] dir_base_of(int table_id, logic [3:0] ns);
    return dir_region + 32'(table_id) * TABLE_STRIDE + {22'd0, ns, 6'd0};
  endfunction

  // Segment pointer: [31] present, [30] flash, [29:0] base. The base holds
  // table, namespace and segment, so every line address decodes uniquely.
  function automatic logic [31:0] pointer(int table_id, logic [3:0] ns, logic [19:0] segment);
    longint unsigned h;
    logic            present;
    logic            flash;
    logic [29:0]     base;
    h       = mix(content_seed ^ {30'd0, 2'(table_id), ns, segment, 8'h5A});
    present = (h[7:0] >= 8'(unmapped_per_256));
    flash   = (h[15:8] < 8'(flash_per_256));
    base    = {~flash, 2'(table_id), ns, segment, h[18:16]};
    return {present, flash, base};
  endfunction

  function automatic logic [30:0] segment_base(logic [31:0] ptr);
    if (ptr[30])
      return flash_base + {1'b0, ptr[29:0]};
    return {1'b0, ptr[29:0]};
  endfunction

  // Byte address of a map line, or 0 when the segment is not present
  function automatic logic [47:0] line_address(int table_id, logic [3:0] ns, logic [30:0] line);
    logic [31:0] ptr;
    ptr = pointer(table_id, ns, line[30:11]);
    if (!ptr[31])
      return 48'd0;
    return {segment_base(ptr), line[10:0], 6'd0};
  endfunction

  // ---- decoding -------------------------------------------------------------
  function automatic bit decode_dir(logic [47:0] address, output int table_id,
                                    output logic [3:0] ns, output logic [19:0] segment);
    logic [31:0] offset;
    table_id = 0;
    ns       = 0;
    segment  = 0;
    if (address[47:46] != 2'b00)
      return 0;
    offset = address[47:16] - dir_region;
    if (address[47:16] < dir_region || offset >= 32'(TABLES) * TABLE_STRIDE || offset % TABLE_STRIDE >= 32'h400)
      return 0;
    table_id = int'(offset / TABLE_STRIDE);
    ns       = offset[9:6];
    segment  = {offset[5:0], address[15:2]};
    return 1;
  endfunction

  // Line address to table, namespace and line; checks the pointer it came from
  function automatic bit decode_line(logic [47:0] address, output int table_id,
                                     output logic [3:0] ns, output logic [30:0] line,
                                     output bit flash);
    logic [30:0] base;
    logic [29:0] ptr_base;
    logic [31:0] ptr;
    table_id = 0;
    ns       = 0;
    line     = 0;
    flash    = 0;
    base     = address[47:17];
    if (address[47]) begin
      flash    = 1;
      ptr_base = 30'(base - flash_base);
      if (ptr_base[29])
        return 0;
    end else begin
      if (!address[46])
        return 0;
      ptr_base = base[29:0];
    end
    table_id = int'(ptr_base[28:27]);
    ns       = ptr_base[26:23];
    line     = {ptr_base[22:3], address[16:6]};
    ptr      = pointer(table_id, ns, line[30:11]);
    if (!ptr[31] || ptr[30] != flash || ptr[29:0] != ptr_base)
      return 0;
    return 1;
  endfunction

  // ---- contents -------------------------------------------------------------
  function automatic logic [31:0] initial_word(logic [47:0] address);
    int          table_id;
    logic [3:0]  ns;
    logic [19:0] segment;
    if (decode_dir(address, table_id, ns, segment))
      return pointer(table_id, ns, segment);
    return 32'(mix(content_seed ^ {16'h3C1A, address[47:2], 2'b00}));
  endfunction

  function automatic logic [31:0] read_word(logic [47:0] address);
    longint unsigned key;
    key = {16'd0, address[47:2], 2'b00};
    if (history.exists(key) && history[key].size() > 0)
      return history[key][history[key].size() - 1].value;
    return initial_word(address);
  endfunction

  // Value the host held for a reader accepted as sequence number seq
  function automatic logic [31:0] host_view(logic [47:0] address, longint unsigned seq);
    longint unsigned key;
    key = {16'd0, address[47:2], 2'b00};
    if (history.exists(key)) begin
      for (int i = history[key].size() - 1; i >= 0; i--) begin
        if (history[key][i].seq < seq)
          return history[key][i].value;
      end
    end
    return initial_word(address);
  endfunction

  function automatic void commit_write(logic [47:0] address, longint unsigned seq, logic [31:0] value);
    longint unsigned key;
    write_t          w;
    key     = {16'd0, address[47:2], 2'b00};
    w.seq   = seq;
    w.value = value;
    history[key].push_back(w);
  endfunction

  function automatic logic [127:0] read_beat(logic [47:0] address);
    logic [127:0] beat;
    for (int j = 0; j < 4; j++)
      beat[32*j +: 32] = read_word({address[47:4], 4'd0} + 48'(4 * j));
    return beat;
  endfunction

endpackage
