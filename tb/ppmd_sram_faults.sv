// SRAM fault settings

package ppmd_sram_faults;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_kind_t;

  // SRAM models in the design, in the order they enlist
  int srams = 0;
  string sram_path[32];
  int sram_engine[32];

  // Armed fault
  // A stuck cell holds fault_value at fault_address and fault_bit. A coupling
  // fault sets the same bit at fault_victim to 1 whenever a write takes that
  // bit at fault_address from 1 to 0.
  int fault_sram = -1;
  fault_kind_t fault_kind = FAULT_NONE;
  int fault_address = 0;
  int fault_victim = 0;
  int fault_bit = 0;
  bit fault_value = 0;

  function automatic int find_text(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return i;
    return -1;
  endfunction

  // Take the partition number from an instance path, or give the fallback outside a partition
  function automatic int partition_of(string path, int fallback);
    int at;
    at = find_text(path, "g_partition");
    if (at < 0) return fallback;
    for (int j = at + 11; j < path.len(); j++)
      if (path[j] >= "0" && path[j] <= "9") return path[j] - "0";
    return fallback;
  endfunction

  // Record a model and the BIST engine that tests it (4 for the top engine)
  function automatic int enlist(string path);
    int index;
    index = srams;
    sram_path[index] = path;
    sram_engine[index] = partition_of(path, 4);
    srams++;
    return index;
  endfunction

  function automatic void arm_stuck(int sram, int address, int cell_bit, bit value);
    fault_kind = FAULT_STUCK;
    fault_address = address;
    fault_bit = cell_bit;
    fault_value = value;
    fault_sram = sram;
  endfunction

  function automatic void arm_coupling(int sram, int aggressor, int victim, int cell_bit);
    fault_kind = FAULT_COUPLING;
    fault_address = aggressor;
    fault_victim = victim;
    fault_bit = cell_bit;
    fault_sram = sram;
  endfunction

  function automatic void disarm();
    fault_sram = -1;
    fault_kind = FAULT_NONE;
  endfunction

endpackage
