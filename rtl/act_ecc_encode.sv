module act_ecc_encode
  import act_pkg::*;
(
  input  logic [ST_DATA_W-1:0] data,
  output logic [63:0]          word
);

  // codeword position of a data bit, skipping the powers of two
  function automatic logic [5:0] data_position(int index);
    logic [5:0] result;
    int seen;
    result = '0;
    seen = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (seen == index) begin
          result = 6'(position);
        end
        seen++;
      end
    end
    return result;
  endfunction

  logic [5:0] check;

  // hamming check bits
  always_comb begin
    check = '0;
    for (int i = 0; i < ST_DATA_W; i++) begin
      check = check ^ ({6{data[i]}} & data_position(i));
    end
  end

  assign word = {^{check, data}, check, data};

endmodule
