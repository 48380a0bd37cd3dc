// stuck-at fault for the macro models: a macro whose instance path contains
// target stores stuck_value in bit stuck_bit of every word written
package sram_fault;

  string target = "";
  int unsigned stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic bit selects(string path);
    if (target.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + target.len() <= path.len(); start++) begin
      if (path.substr(start, start + target.len() - 1) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
