module sge_loader
  import sge_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      launch,
  input  logic [1:0]                                load_phase,
  input  logic [$clog2(TILE_COLS)-1:0]              load_column,
  input  logic [SRAM_ADDR_W-$clog2(TILE_COLS)-1:0]  load_quad,
  input  logic                                      load_bank,
  input  logic [TILES-1:0]                          tile_en,
  input  logic                                      fill_write,
  input  logic [FILL_PTR_W-1:0]                     fill_ptr,
  output logic [SRAMS-1:0]                          sram_ce,
  output logic                                      sram_we,
  output logic [SRAMS-1:0][SRAM_ADDR_W-1:0]         sram_addr,
  input  logic [SRAMS-1:0][SRAM_W-1:0]              sram_rdata,
  output logic [TILES-1:0]                          load_en,
  output logic [TILE_ROWS-1:0]                      row_bank,
  output logic [TILE_ROWS-1:0][1:0]                 row_group,
  output logic [TILE_ROWS-1:0][LOAD_W-1:0]          row_data
);

  localparam int COLUMN_W = $clog2(TILE_COLS);
  localparam int QUAD_W = SRAM_ADDR_W - COLUMN_W;

  // load group and bus slot of each SRAM
  function automatic int group_of(input int index);
    if (index < 2) return 0;
    if (index < COLS) return 1;
    if (index < COLS + POS_SRAMS) return 0;
    return 2;
  endfunction

  function automatic int slot_of(input int index);
    if (index < 2) return index;
    if (index < COLS) return index - 2;
    if (index < COLS + POS_SRAMS) return 2 + index - COLS;
    return index - COLS - POS_SRAMS;
  endfunction

  logic [LOAD_GROUPS-1:0][1:0]             served_row;
  logic [TILE_ROWS-1:0]                    row_enable;
  logic [LOAD_GROUPS-1:0][SRAM_ADDR_W-1:0] group_addr;
  logic [LOAD_GROUPS-1:0][SRAM_ADDR_W-1:0] addr;

  logic [TILE_ROWS-1:0]                    read_row;
  logic [1:0]                              read_phase;
  logic [COLUMN_W-1:0]                     read_column;
  logic                                    read_bank;

  logic [TILE_ROWS-1:0][LOAD_GROUPS-1:0]   select;
  logic [COLUMN_W-1:0]                     select_column;
  logic                                    select_bank;
  logic [TILE_ROWS-1:0]                    row_load;
  logic [TILE_ROWS-1:0]                    row_clk;
  logic [TILE_ROWS-1:0][LOAD_W-1:0]        row_bus;

  // addresses of this load cycle
  always_comb begin
    for (int g = 0; g < LOAD_GROUPS; g++) begin
      served_row[g] = 2'((g + LOAD_GROUPS - int'(load_phase)) % LOAD_GROUPS);
      group_addr[g] = {load_quad + QUAD_W'(served_row[g]), load_column};
    end
    for (int r = 0; r < TILE_ROWS; r++) begin
      row_enable[r] = tile_en[r*TILE_COLS + int'(load_column)];
    end
  end

  // SRAM input registers, shared by loads and fill writes
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_ce <= '0;
      sram_we <= 1'b0;
    end else begin
      for (int x = 0; x < SRAMS; x++) begin
        sram_ce[x] <= launch ? row_enable[served_row[group_of(x)]] : fill_write & (fill_ptr[SRAM_IDX_W-1:0] == SRAM_IDX_W'(x));
      end
      sram_we <= ~launch;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < LOAD_GROUPS; g++) begin
      addr[g] <= launch ? group_addr[g] : fill_ptr[FILL_PTR_W-1:SRAM_IDX_W];
    end
  end

  always_comb begin
    for (int x = 0; x < SRAMS; x++) begin
      sram_addr[x] = addr[group_of(x)];
    end
  end

  // read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      read_row <= launch ? row_enable : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= load_phase;
    read_column <= load_column;
    read_bank <= load_bank;
  end

  // row selects are one-hot and registered, so that only an AND-OR stands between the SRAM
  // outputs and the row registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
    end else begin
      for (int r = 0; r < TILE_ROWS; r++) begin
        logic [LOAD_GROUPS-1:0] row_select;
        for (int g = 0; g < LOAD_GROUPS; g++) begin
          row_select[g] = read_row[r] & ((int'(read_phase) + r) % LOAD_GROUPS == g);
        end
        select[r] <= row_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    select_column <= read_column;
    select_bank <= read_bank;
  end

  always_comb begin
    for (int r = 0; r < TILE_ROWS; r++) begin
      logic [LOAD_W-1:0] bus;
      logic [LOAD_GROUPS-1:0] row_select;
      bus = '0;
      row_select = select[r];
      for (int x = 0; x < SRAMS; x++) begin
        bus[slot_of(x)*SRAM_W +: SRAM_W] = bus[slot_of(x)*SRAM_W +: SRAM_W] | sram_rdata[x] & {SRAM_W{row_select[group_of(x)]}};
      end
      row_bus[r] = bus;
    end
  end

  // row load registers
  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    logic              data_bank;
    logic [1:0]        data_group;
    logic [LOAD_W-1:0] data;

    assign row_load[r] = |select[r];

    sge_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_load[r]),
      .test_enable(scan_en),
      .gated_clk  (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      data <= row_bus[r];
      data_group <= {select[r][2], select[r][1]};
      data_bank <= select_bank;
    end

    assign row_data[r] = data;
    assign row_group[r] = data_group;
    assign row_bank[r] = data_bank;

    // write strobes are ungated so that they fall after the beat.
    always_ff @(posedge clk) begin
      if (reset) begin
        load_en[r*TILE_COLS +: TILE_COLS] <= '0;
      end else begin
        for (int c = 0; c < TILE_COLS; c++) begin
          load_en[r*TILE_COLS + c] <= row_load[r] & (select_column == COLUMN_W'(c));
        end
      end
    end
  end

endmodule
