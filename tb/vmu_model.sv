// Vicosa-VMU reference model

package vmu_model_pkg;

  typedef struct packed {
    bit [4:0]  tag;
    bit        store;
    bit [1:0]  mode;
    bit        ff;
    bit        masked;
    bit [1:0]  eew;
    bit [1:0]  ieew;
    bit [2:0]  nf;
    bit [1:0]  emul;
    bit [4:0]  vd;
    bit [4:0]  vs2;
    bit [63:0] base;
    bit [63:0] stride;
    bit [9:0]  vl;
    bit [9:0]  vstart;
    bit        user;
  } instruction_t;

  // Access modes
  localparam bit [1:0] UNIT      = 2'd0;
  localparam bit [1:0] STRIDED   = 2'd1;
  localparam bit [1:0] UNORDERED = 2'd2;
  localparam bit [1:0] ORDERED   = 2'd3;

  // Exception causes
  localparam bit [4:0] LOAD_MISALIGNED  = 5'd4;
  localparam bit [4:0] LOAD_ACCESS      = 5'd5;
  localparam bit [4:0] STORE_MISALIGNED = 5'd6;
  localparam bit [4:0] STORE_ACCESS     = 5'd7;
  localparam bit [4:0] LOAD_PAGE        = 5'd13;
  localparam bit [4:0] STORE_PAGE       = 5'd15;

  // Page table entry, perm {user, write, read}
  typedef struct packed {
    bit        valid;
    bit [27:0] ppn;
    bit [2:0]  perm;
    bit        cacheable;
  } pte_t;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic int element_bytes(instruction_t instruction);
    return 1 << instruction.eew;
  endfunction

  function automatic int field_registers(instruction_t instruction);
    return 1 << instruction.emul;
  endfunction

  // Count index rows
  function automatic int index_rows(instruction_t instruction);
    int bytes;
    bytes = int'(instruction.vl) * (1 << instruction.ieew);
    return (bytes + 63) / 64;
  endfunction

  // List data registers
  function automatic bit [31:0] data_registers(instruction_t instruction);
    bit [31:0] set;
    set = '0;
    for (int f = 0; f <= int'(instruction.nf); f++)
      for (int r = 0; r < field_registers(instruction); r++)
        set[(int'(instruction.vd) + f * field_registers(instruction) + r) % 32] = 1'b1;
    return set;
  endfunction

  // Registers that an instruction reads
  function automatic bit [31:0] read_registers(instruction_t instruction);
    bit [31:0] set;
    set = instruction.store ? data_registers(instruction) : '0;
    if (instruction.masked)
      set[0] = 1'b1;
    if (instruction.mode[1])
      for (int r = 0; r < index_rows(instruction); r++)
        set[(int'(instruction.vs2) + r) % 32] = 1'b1;
    return set;
  endfunction

  function automatic bit [31:0] write_registers(instruction_t instruction);
    return instruction.store ? '0 : data_registers(instruction);
  endfunction

  function automatic string mnemonic(instruction_t instruction);
    string name;
    case (instruction.mode)
      UNIT:      name = instruction.store ? "vse" : "vle";
      STRIDED:   name = instruction.store ? "vsse" : "vlse";
      UNORDERED: name = instruction.store ? "vsuxei" : "vluxei";
      default:   name = instruction.store ? "vsoxei" : "vloxei";
    endcase
    name = $sformatf("%s%0d", name, instruction.mode[1] ? 8 << instruction.ieew : 8 << instruction.eew);
    if (instruction.ff)
      name = {name, "ff"};
    if (instruction.nf != 0)
      name = $sformatf("%s fields %0d", name, int'(instruction.nf) + 1);
    if (instruction.mode[1])
      name = $sformatf("%s sew %0d index v%0d", name, 8 << instruction.eew, instruction.vs2);
    if (instruction.mode == STRIDED)
      name = $sformatf("%s stride %0d", name, $signed(instruction.stride));
    name = $sformatf("%s v%0d base 0x%0h vl %0d vstart %0d emul %0d", name, instruction.vd,
                     instruction.base, instruction.vl, instruction.vstart, 1 << instruction.emul);
    if (instruction.masked)
      name = {name, " masked"};
    if (instruction.user)
      name = {name, " user"};
    return $sformatf("%s tag %0d", name, instruction.tag);
  endfunction

  // Sparse memory image
  class memory_image;
    bit [511:0] lines [bit [33:0]];

    static function bit [511:0] pattern(bit [33:0] line);
      bit [511:0] value;
      for (int w = 0; w < 8; w++)
        value[64*w +: 64] = mix64({27'h0, line, w[2:0]} ^ 64'h5bd1e9955bd1e995);
      return value;
    endfunction

    function bit [511:0] read_line(bit [33:0] line);
      if (lines.exists(line))
        return lines[line];
      return pattern(line);
    endfunction

    function bit [7:0] read_byte(bit [39:0] address);
      bit [511:0] line;
      line = read_line(address[39:6]);
      return line[8*address[5:0] +: 8];
    endfunction

    function void write_byte(bit [39:0] address, bit [7:0] value);
      bit [511:0] line;
      line = read_line(address[39:6]);
      line[8*address[5:0] +: 8] = value;
      lines[address[39:6]] = line;
    endfunction

    function bit [63:0] read_word(bit [39:0] address);
      bit [511:0] line;
      line = read_line(address[39:6]);
      return line[64*address[5:3] +: 64];
    endfunction

    function void write_line(bit [33:0] line, bit [511:0] data, bit [63:0] enables);
      bit [511:0] value;
      value = read_line(line);
      for (int b = 0; b < 64; b++)
        if (enables[b])
          value[8*b +: 8] = data[8*b +: 8];
      lines[line] = value;
    endfunction

    function void copy_from(memory_image other);
      lines.delete();
      foreach (other.lines[line])
        lines[line] = other.lines[line];
    endfunction
  endclass

  // PMP entries in pages
  class pmp_config;
    bit [7:0]  cfg [16];
    bit [27:0] address [16];

    function new();
      for (int n = 0; n < 16; n++) begin
        cfg[n] = '0;
        address[n] = '0;
      end
    endfunction

    function pmp_config copy();
      pmp_config other;
      other = new();
      for (int n = 0; n < 16; n++) begin
        other.cfg[n] = cfg[n];
        other.address[n] = address[n];
      end
      return other;
    endfunction

    function bit covers(int n, bit [27:0] page);
      bit [27:0] low;
      bit [28:0] size;
      int ones;
      case (cfg[n][4:3])
        2'd1: begin
          low = (n == 0) ? 28'h0 : address[n-1];
          return page >= low && page < address[n];
        end
        2'd3: begin
          ones = 0;
          while (ones < 28 && address[n][ones])
            ones++;
          if (ones >= 28)
            return 1'b1;
          size = 29'd2 << ones;
          return (page & ~28'(size - 1)) == (address[n] & ~28'(size - 1));
        end
        default: return 1'b0;
      endcase
    endfunction

    function bit allows(bit [27:0] page, bit store);
      for (int n = 0; n < 16; n++)
        if (covers(n, page))
          return store ? cfg[n][1] : cfg[n][0];
      return 1'b0;
    endfunction
  endclass

  // Result of one instruction
  class outcome;
    bit         trap;
    bit [4:0]   cause;
    int         vstart;
    bit [63:0]  tval;
    bit         trim;
    int         vl;
    int         performed;
    bit [511:0] row_data [32];
    bit [63:0]  row_be [32];
    bit [39:0]  store_address [$];
    bit [7:0]   store_value [$];
    bit [63:0]  element_address [$];

    // Store accesses in the order they apply, and the accesses on each word
    int         access_first [$];
    int         access_size [$];
    int         word_accesses [bit [36:0]][$];
    bit         store_lines [bit [33:0]];

    function new();
      trap = 0;
      cause = 0;
      vstart = 0;
      tval = 0;
      trim = 0;
      vl = 0;
      performed = 0;
      for (int r = 0; r < 32; r++) begin
        row_data[r] = '0;
        row_be[r] = '0;
      end
    endfunction

    // Record one store access
    function void add_access(int first, int size);
      bit [36:0] word;
      word = store_address[first][39:3];
      word_accesses[word].push_back(access_first.size());
      store_lines[word[36:3]] = 1'b1;
      access_first.push_back(first);
      access_size.push_back(size);
    endfunction

    // Byte enables and data of an access within its word
    function void access_word(int number, output bit [7:0] enables, output bit [63:0] data);
      int first;
      enables = '0;
      data = '0;
      first = access_first[number];
      for (int b = 0; b < access_size[number]; b++) begin
        enables[store_address[first + b][2:0]] = 1'b1;
        data[8*store_address[first + b][2:0] +: 8] = store_value[first + b];
      end
    endfunction

    function bit touches_line(bit [33:0] line);
      return store_lines.exists(line);
    endfunction
  endclass

  class vmu_model;
    memory_image mem;
    pte_t        pages [bit [26:0]];
    bit          error_lines [bit [33:0]];
    bit          readable [bit [27:0]];
    bit          writable [bit [27:0]];
    pmp_config   pmp;
    pmp_config   pmp_window [$];
    bit [511:0]  vrf [32];

    // PMP window choice
    int          deny_segment;
    bit [63:0]   deny_address;
    bit          deny_any_field;

    function new();
      mem = new();
      pmp = new();
      for (int r = 0; r < 32; r++)
        vrf[r] = '0;
      deny_segment = -1;
      deny_address = '0;
      deny_any_field = 0;
    endfunction

    function bit mask_bit(int i);
      return vrf[0][i];
    endfunction

    function bit [63:0] index_value(instruction_t instruction, int i);
      int width;
      int offset;
      bit [63:0] value;
      width = 1 << instruction.ieew;
      offset = i * width;
      value = '0;
      for (int b = 0; b < width; b++)
        value[8*b +: 8] = vrf[(int'(instruction.vs2) + (offset + b) / 64) % 32][8*((offset + b) % 64) +: 8];
      return value;
    endfunction

    function bit [63:0] address_of(instruction_t instruction, int i, int f);
      bit [63:0] size;
      size = 64'(element_bytes(instruction));
      case (instruction.mode)
        UNIT:    return instruction.base + 64'(i * (int'(instruction.nf) + 1) + f) * size;
        STRIDED: return instruction.base + 64'(i) * instruction.stride + 64'(f) * size;
        default: return instruction.base + index_value(instruction, i) + 64'(f) * size;
      endcase
    endfunction

    function int data_register(instruction_t instruction, int i, int f);
      return (int'(instruction.vd) + f * field_registers(instruction) + (i * element_bytes(instruction)) / 64) % 32;
    endfunction

    function bit pmp_any(bit [27:0] page, bit store, bit want);
      if (pmp.allows(page, store) == want)
        return 1'b1;
      foreach (pmp_window[k])
        if (pmp_window[k].allows(page, store) == want)
          return 1'b1;
      return 1'b0;
    endfunction

    // Decide PMP for an element
    function bit pmp_passes(bit [27:0] page, bit store, int segment, bit [63:0] va);
      if (pmp_window.size() == 0)
        return pmp.allows(page, store);
      if (segment == deny_segment && (deny_any_field || va == deny_address))
        return !pmp_any(page, store, 1'b0);
      return pmp_any(page, store, 1'b1);
    endfunction

    function bit canonical(bit [63:0] va);
      return va[63:38] == '0 || va[63:38] == '1;
    endfunction

    // Check an element in priority order
    function bit [4:0] check(instruction_t instruction, bit [63:0] va, int segment, output bit [39:0] pa);
      pte_t pte;
      bit [26:0] vpn;
      bit [4:0] page_fault;
      bit [4:0] access_fault;
      page_fault = instruction.store ? STORE_PAGE : LOAD_PAGE;
      access_fault = instruction.store ? STORE_ACCESS : LOAD_ACCESS;
      pa = '0;
      if ((va & 64'(element_bytes(instruction) - 1)) != 0)
        return instruction.store ? STORE_MISALIGNED : LOAD_MISALIGNED;
      if (!canonical(va))
        return page_fault;
      vpn = va[38:12];
      if (!pages.exists(vpn))
        return page_fault;
      pte = pages[vpn];
      if (!pte.valid)
        return page_fault;
      if (instruction.store ? !pte.perm[1] : !pte.perm[0])
        return page_fault;
      if (pte.perm[2] != instruction.user)
        return page_fault;
      pa = {pte.ppn, va[11:0]};
      if (!pte.cacheable)
        return access_fault;
      if (!pmp_passes(pte.ppn, instruction.store, segment, va))
        return access_fault;
      if (!instruction.store && error_lines.exists(pa[39:6]))
        return access_fault;
      return 5'd0;
    endfunction

    // Execute one instruction
    function outcome execute(instruction_t instruction);
      outcome result;
      int size;
      int pending_reg [$];
      int pending_byte [$];
      bit [7:0] pending_value [$];
      bit [39:0] pending_address [$];
      bit [7:0] pending_store [$];
      bit [63:0] pending_element [$];
      bit stop;
      result = new();
      size = element_bytes(instruction);
      stop = 0;
      for (int i = int'(instruction.vstart); i < int'(instruction.vl) && !stop; i++) begin
        if (instruction.masked && !mask_bit(i))
          continue;
        pending_reg.delete();
        pending_byte.delete();
        pending_value.delete();
        pending_address.delete();
        pending_store.delete();
        pending_element.delete();
        for (int f = 0; f <= int'(instruction.nf) && !stop; f++) begin
          bit [63:0] va;
          bit [39:0] pa;
          bit [4:0] cause;
          va = address_of(instruction, i, f);
          cause = check(instruction, va, i, pa);
          if (cause != 0) begin
            stop = 1;
            if (instruction.ff && !instruction.store && i != 0) begin
              result.trim = 1;
              result.vl = i;
              pending_reg.delete();
              pending_byte.delete();
              pending_value.delete();
              pending_address.delete();
              pending_store.delete();
              pending_element.delete();
            end else begin
              result.trap = 1;
              result.cause = cause;
              result.vstart = i;
              result.tval = va;
            end
          end else begin
            int reg_number;
            int row_byte;
            reg_number = data_register(instruction, i, f);
            row_byte = (i * size) % 64;
            pending_element.push_back(va);
            for (int b = 0; b < size; b++) begin
              if (instruction.store) begin
                pending_address.push_back(pa + 40'(b));
                pending_store.push_back(vrf[reg_number][8*(row_byte + b) +: 8]);
              end else begin
                pending_reg.push_back(reg_number);
                pending_byte.push_back(row_byte + b);
                pending_value.push_back(mem.read_byte(pa + 40'(b)));
              end
            end
          end
        end
        foreach (pending_reg[k]) begin
          result.row_data[pending_reg[k]][8*pending_byte[k] +: 8] = pending_value[k];
          result.row_be[pending_reg[k]][pending_byte[k]] = 1'b1;
        end
        foreach (pending_store[k]) begin
          result.store_address.push_back(pending_address[k]);
          result.store_value.push_back(pending_store[k]);
          if (k % size == size - 1)
            result.add_access(result.store_address.size() - size, size);
        end
        foreach (pending_element[k])
          result.element_address.push_back(pending_element[k]);
        result.performed += pending_element.size();
      end
      return result;
    endfunction

    // Apply a completed instruction
    function void commit(instruction_t instruction, outcome result);
      foreach (result.store_address[k])
        if (!error_lines.exists(result.store_address[k][39:6]))
          mem.write_byte(result.store_address[k], result.store_value[k]);
      for (int r = 0; r < 32; r++)
        for (int b = 0; b < 64; b++)
          if (result.row_be[r][b])
            vrf[r][8*b +: 8] = result.row_data[r][8*b +: 8];
    endfunction

    // Enter or change a page
    function void map_page(bit [26:0] vpn, pte_t pte);
      pages[vpn] = pte;
      if (pte.valid && pte.cacheable) begin
        if (pte.perm[0])
          readable[pte.ppn] = 1'b1;
        if (pte.perm[1])
          writable[pte.ppn] = 1'b1;
      end
    endfunction

    // Check page reachability
    function bit page_reachable(bit [27:0] ppn, bit store);
      if (store ? !writable.exists(ppn) : !readable.exists(ppn))
        return 1'b0;
      return pmp_any(ppn, store, 1'b1);
    endfunction
  endclass

endpackage
