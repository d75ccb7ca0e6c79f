// Single-port SRAM core with a BIST port and an optional stuck-at cell
module tb_sram_core #(
  parameter int WIDTH = 64
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  logic [WIDTH-1:0] memory [0:255];
  logic [WIDTH-1:0] read_data;

  // Stuck-at cell
  // +sram_fault=TEXT plants the fault in every instance whose path contains TEXT
  // (case and escape characters ignored). Address, bit and value have defaults.
  bit       fault_on;
  int       fault_addr;
  int       fault_bit;
  bit       fault_value;

  // With +sram_fault_aggressor the fault is a coupling fault instead: a write
  // that takes the aggressor cell (same bit) from 0 to 1 forces the victim cell
  // at the fault address to the fault value.
  bit       coupling;
  int       aggressor_addr;

  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result.tolower();
  endfunction

  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0 || pattern.len() > text.len()) begin
      return 0;
    end
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string pattern;
    string path;
    int    value;
    fault_on = 0;
    fault_addr = 'h5a;
    fault_bit = 3;
    fault_value = 1;
    coupling = 0;
    aggressor_addr = 0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      path = plain_path($sformatf("%m"));
      if (contains(path, plain_path(pattern))) begin
        fault_on = 1;
        if ($value$plusargs("sram_fault_addr=%d", value)) fault_addr = value;
        if ($value$plusargs("sram_fault_bit=%d", value)) fault_bit = value % WIDTH;
        if ($value$plusargs("sram_fault_value=%d", value)) fault_value = value[0];
        if ($value$plusargs("sram_fault_aggressor=%d", value)) begin
          coupling = 1;
          aggressor_addr = value;
          $display("SRAM fault: %m, a rising write at address %0d bit %0d sets address %0d to %0d",
                   aggressor_addr, fault_bit, fault_addr, fault_value);
        end else begin
          $display("SRAM fault: %m, address %0d bit %0d stuck at %0d", fault_addr, fault_bit, fault_value);
        end
      end
    end
  end

  // Port select
  wire             bist      = A_BIST_EN;
  wire             clock     = bist ? A_BIST_CLK : A_CLK;
  wire             enable    = bist ? A_BIST_MEN : A_MEN;
  wire             write     = bist ? A_BIST_WEN : A_WEN;
  wire             read      = bist ? A_BIST_REN : A_REN;
  wire [7:0]       address   = bist ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data_in   = bist ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask  = bist ? A_BIST_BM : A_BM;

  function automatic logic [WIDTH-1:0] stuck(input logic [7:0] addr, input logic [WIDTH-1:0] word);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_on && !coupling && int'(addr) == fault_addr) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // The design never reads and writes one macro in the same cycle: the pool writes
  // only a half that no coder reads, and the slope unit only the buffer that the
  // engine does not read. The write-through below is kept as the macro does it.
  always @(posedge clock) begin
    if (!htbc_tb_pkg::test_phase && enable === 1'b1 && write === 1'b1 && read === 1'b1) begin
      htbc_tb_pkg::report_error($sformatf("%m: read and write in the same cycle at address %0d (%s port)",
                                          address, bist ? "BIST" : "functional"));
    end
  end

  // One-cycle access, write-through when read and write are both enabled
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= stuck(address, (memory[address] & ~bit_mask) | (data_in & bit_mask));
      if (read) begin
        read_data <= stuck(address, (memory[address] & ~bit_mask) | (data_in & bit_mask));
      end
    end else if (enable && read) begin
      read_data <= stuck(address, memory[address]);
    end
  end

  always @(posedge clock) begin
    if (fault_on && coupling && enable && write && int'(address) == aggressor_addr
        && memory[address][fault_bit] === 1'b0 && bit_mask[fault_bit] && data_in[fault_bit]) begin
      memory[fault_addr][fault_bit] <= fault_value;
    end
  end

  assign A_DOUT = read_data;

endmodule
