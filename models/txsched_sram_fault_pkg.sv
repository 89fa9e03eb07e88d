// Register file fault injection

package txsched_sram_fault_pkg;

  string fault_instance = "";
  int fault_address = -1;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_serial = 0;

  // Arm a stuck-at cell in the named instance
  // An address of -1 sticks the bit in every word of that instance.
  function automatic void arm(string name, int address, int bit_index, bit value);
    fault_instance = name;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial++;
  endfunction

  function automatic void disarm();
    fault_instance = "";
    fault_serial++;
  endfunction

  // Keep letters and digits only
  function automatic string squeeze(string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte character = text.getc(i);
      if ((character >= "0" && character <= "9") || (character >= "a" && character <= "z")
          || (character >= "A" && character <= "Z")) begin
        result = {result, $sformatf("%c", character)};
      end
    end
    return result;
  endfunction

  // Match the armed name anywhere in an instance path
  function automatic bit names_instance(string path);
    string haystack = squeeze(path);
    string needle = squeeze(fault_instance);
    if (needle.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + needle.len() <= haystack.len(); i++) begin
      if (haystack.substr(i, i + needle.len() - 1) == needle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
