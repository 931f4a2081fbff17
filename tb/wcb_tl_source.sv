// ============================================================================
// wcb_tl_source.sv  Transaction-layer beat source for the testbench
// ============================================================================

module wcb_tl_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         tl_valid,
  input  logic         tl_ready,
  output logic [127:0] tl_hdr,
  output logic [511:0] tl_data,
  output logic [63:0]  tl_be,
  output logic         tl_sop,
  output logic         tl_eop
);

  typedef struct {
    bit [127:0] hdr;
    bit [511:0] data;
    bit [63:0]  be;
    bit         sop;
    bit         eop;
  } beat_t;

  beat_t beats[$];

  // percentage of cycles left idle between beats, and quiet inputs while idle
  int gap_percent = 0;
  bit quiet       = 1;
  int accepted    = 0;
  bit presenting  = 0;

  initial begin
    tl_valid = 0;
    tl_hdr   = '0;
    tl_data  = '0;
    tl_be    = '0;
    tl_sop   = 0;
    tl_eop   = 0;
  end

  function automatic void push(bit [127:0] hdr, bit [511:0] data, bit [63:0] be, bit sop, bit eop);
    beat_t b;
    b.hdr  = hdr;
    b.data = data;
    b.be   = be;
    b.sop  = sop;
    b.eop  = eop;
    beats.push_back(b);
  endfunction

  function int waiting();
    return beats.size();
  endfunction

  function bit busy();
    return beats.size() != 0 || presenting;
  endfunction

  function void idle_inputs();
    if (quiet) begin
      tl_hdr  <= '0;
      tl_data <= '0;
      tl_be   <= '0;
      tl_sop  <= 0;
      tl_eop  <= 0;
    end
    else begin
      tl_hdr  <= {$urandom, $urandom, $urandom, $urandom};
      tl_data <= {16{$urandom}};
      tl_be   <= {$urandom, $urandom};
      tl_sop  <= 1'($urandom);
      tl_eop  <= 1'($urandom);
    end
  endfunction

  // Beats are presented from this edge on. The header is replaced by noise
  // after the first beat, where the block must ignore it. The controller's
  // interface is reset together with core_rst_n, so a reset drops the queue.
  always @(posedge clk) begin
    if (!rst_n) begin
      beats.delete();
      presenting <= 0;
      tl_valid   <= 0;
      idle_inputs();
    end
    else begin
      bit take;
      take = presenting;
      if (tl_valid && tl_ready) begin
        void'(beats.pop_front());
        accepted++;
        take = 0;
      end
      if (!take) begin
        if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
          beat_t b;
          b = beats[0];
          tl_valid   <= 1;
          tl_hdr     <= b.sop ? b.hdr : (quiet ? 128'b0 : {$urandom, $urandom, $urandom, $urandom});
          tl_data    <= b.data;
          tl_be      <= b.be;
          tl_sop     <= b.sop;
          tl_eop     <= b.eop;
          presenting <= 1;
        end
        else begin
          tl_valid   <= 0;
          presenting <= 0;
          idle_inputs();
        end
      end
    end
  end

endmodule
