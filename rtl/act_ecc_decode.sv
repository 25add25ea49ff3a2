module act_ecc_decode
  import act_pkg::*;
(
  input  logic [63:0]          word,
  output logic [ST_DATA_W-1:0] data,
  output logic                 single_error,
  output logic                 double_error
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

  logic [5:0] syndrome;
  logic parity;

  // syndrome and overall parity
  always_comb begin
    syndrome = word[ST_DATA_W +: 6];
    for (int i = 0; i < ST_DATA_W; i++) begin
      syndrome = syndrome ^ ({6{word[i]}} & data_position(i));
    end
  end

  assign parity = ^word;

  // correction
  // a check-bit or parity-bit error leaves the data as read, and with an even number of errors the
  // flip lands anywhere and the caller discards the data on double_error
  always_comb begin
    for (int i = 0; i < ST_DATA_W; i++) begin
      data[i] = word[i] ^ (syndrome == data_position(i));
    end
  end

  assign single_error = parity;
  assign double_error = !parity && syndrome != '0;

endmodule
