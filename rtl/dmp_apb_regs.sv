// APB register file

module dmp_apb_regs (
  input  logic        pclk,
  input  logic        rst,

  // APB3 slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Table values and commit
  output logic [31:0] nscale,
  output logic [31:0] prior,
  output logic        commit,
  input  logic        busy,

  // Store control
  output logic        erase,
  output logic        invert,
  output logic        invert_write,
  input  logic        invert_taken,

  // Status snapshot
  input  logic [31:0] status0,
  input  logic [9:0]  status1,
  input  logic [31:0] status2
);

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] NSCALE_ADDR = 12'h004;
  localparam logic [11:0] PRIOR_ADDR = 12'h008;
  localparam logic [11:0] STATUS0_ADDR = 12'h00C;
  localparam logic [11:0] STATUS1_ADDR = 12'h010;
  localparam logic [11:0] STORE_CTRL_ADDR = 12'h014;
  localparam logic [11:0] STATUS2_ADDR = 12'h018;

  logic access;
  logic select_ctrl;
  logic select_nscale;
  logic select_prior;
  logic select_status0;
  logic select_status1;
  logic select_store_ctrl;
  logic select_status2;
  logic mapped;
  logic writable;
  logic write;
  logic [31:0] read_data;

  // Decode the access phase
  assign access = psel & penable;
  assign select_ctrl = paddr == CTRL_ADDR;
  assign select_nscale = paddr == NSCALE_ADDR;
  assign select_prior = paddr == PRIOR_ADDR;
  assign select_status0 = paddr == STATUS0_ADDR;
  assign select_status1 = paddr == STATUS1_ADDR;
  assign select_store_ctrl = paddr == STORE_CTRL_ADDR;
  assign select_status2 = paddr == STATUS2_ADDR;
  assign writable = select_ctrl | select_nscale | select_prior | select_store_ctrl;
  assign mapped = writable | select_status0 | select_status1 | select_status2;
  assign write = access & pwrite & writable;

  // Table registers
  always_ff @(posedge pclk) begin
    if (rst) begin
      nscale <= 32'h4040_4040;
      prior <= '0;
    end else if (write) begin
      if (select_nscale) begin
        nscale <= pwdata;
      end
      if (select_prior) begin
        prior <= pwdata;
      end
    end
  end

  assign commit = write & select_ctrl & pwdata[0];

  // Store control. A self-test request stays set until the core has taken
  // the transfer that carries it.
  assign invert_write = write & select_store_ctrl;

  always_ff @(posedge pclk) begin
    if (rst) begin
      erase <= 1'b1;
      invert <= 1'b0;
    end else if (write & select_store_ctrl) begin
      erase <= pwdata[0];
      invert <= pwdata[1];
    end else if (invert_taken) begin
      invert <= 1'b0;
    end
  end

  // Read back
  always_comb begin
    read_data = '0;
    if (select_ctrl) begin
      read_data[1] = busy;
    end
    if (select_nscale) begin
      read_data = nscale;
    end
    if (select_prior) begin
      read_data = prior;
    end
    if (select_status0) begin
      read_data = status0;
    end
    if (select_status1) begin
      read_data[9:0] = status1;
    end
    if (select_store_ctrl) begin
      read_data[1:0] = {invert, erase};
    end
    if (select_status2) begin
      read_data = status2;
    end
  end

  assign prdata = (access & ~pwrite) ? read_data : '0;
  assign pready = 1'b1;
  assign pslverr = access & (~mapped | (pwrite & ~writable));

endmodule
