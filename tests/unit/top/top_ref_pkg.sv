package top_ref_pkg;

  // requantize one sum as the interface manual defines it
  function automatic int requant(longint sum, int scale, int shift, int zero, output bit clip);
    longint product;
    longint shifted;
    longint result;
    product = sum * longint'(scale);
    if (shift > 0) begin
      shifted = (product + (longint'(1) << (shift - 1))) >>> shift;
    end else begin
      shifted = product;
    end
    result = shifted + longint'(zero);
    clip = (result > 127) || (result < -128);
    if (result > 127) begin
      result = 127;
    end
    if (result < -128) begin
      result = -128;
    end
    return int'(result);
  endfunction

  // list words of one group of outputs, invalid entries zero
  function automatic void encode_group(input int values[$], ref logic [63:0] words[$]);
    int runs[$];
    int vals[$];
    int zeros;
    logic [63:0] word;
    int count;
    zeros = 0;
    foreach (values[n]) begin
      if (values[n] == 0) begin
        zeros++;
      end else begin
        while (zeros > 15) begin
          runs.push_back(15);
          vals.push_back(0);
          zeros -= 16;
        end
        runs.push_back(zeros);
        vals.push_back(values[n]);
        zeros = 0;
      end
    end

    if (runs.size() == 0) begin
      words.push_back({1'b1, 3'd0, 60'd0});
      return;
    end

    word = '0;
    count = 0;
    foreach (runs[i]) begin
      word[12*count +: 8] = 8'(vals[i]);
      word[12*count+8 +: 4] = 4'(runs[i]);
      count++;
      if (count == 5 || i == runs.size() - 1) begin
        word[62:60] = 3'(count);
        word[63] = (i == runs.size() - 1);
        words.push_back(word);
        word = '0;
        count = 0;
      end
    end
  endfunction

  // made-up partial sum of one pass in the tile bench's cluster stand-in
  function automatic longint contribution(int cluster, int lane, int slot, int pass);
    int mix;
    mix = cluster * 7 + lane * 13 + slot * 5 + pass * 3;
    if (mix % 5 == 0) begin
      return 0;
    end
    return longint'((mix % 23) - 11) * longint'(37 + 101 * (mix % 7));
  endfunction

endpackage
