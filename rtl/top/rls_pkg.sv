// Multiplier schedule and sizes of the RLS engine

package rls_pkg;

  import rce_pkg::*;

  // six-cycle initiation interval
  localparam int PHASES = 6;
  localparam int INTERVAL = (MULTS_PER_UPDATE + MULTS - 1) / MULTS;

  // datapath widths
  localparam int U_W = P_W + 5;
  localparam int S_W = 44;
  localparam int PRODUCT_W = 2 * MUL_W;
  localparam int Q_W = PRODUCT_W + 1;
  localparam int SHIFT_W = 6;

  // Products of P are issued in four slots of an update: at offset 9 on
  // multipliers 1 and up, at 11 on 1 and up, at 12 and at 14 on all of them.
  // The w products go at offset 10, one per multiplier.
  localparam int GROUPS = (TAPS >= 5) ? 5 : 4;
  localparam int W_GROUP = 1;
  localparam int LAST_WRITE = (TAPS >= 5) ? 17 : 15;

  // The set and tag are in the bank from the write of group 1 at offset 13.
  // Sends follow group 3, written at offset 15 for every TAPS, so the fifth
  // group of five or six taps does not delay them.
  localparam int SEND_GROUP = 3;

  function automatic int slot_first(input int slot);
    return (slot < 2) ? 1 : 0;
  endfunction

  function automatic int slot_base(input int slot);
    case (slot)
      0: return 0;
      1: return TAPS - 1;
      2: return 2 * TAPS - 2;
      default: return 3 * TAPS - 2;
    endcase
  endfunction

  // entry of P computed by a multiplier in a slot, -1 for none
  function automatic int slot_entry(input int slot, input int mult);
    int entry;
    entry = slot_base(slot) + mult - slot_first(slot);
    if (mult < slot_first(slot)) return -1;
    if (entry >= P_ENTRIES) return -1;
    return entry;
  endfunction

  function automatic int entry_slot(input int entry);
    if (entry < slot_base(1)) return 0;
    if (entry < slot_base(2)) return 1;
    if (entry < slot_base(3)) return 2;
    return 3;
  endfunction

  function automatic int entry_mult(input int entry);
    return entry - slot_base(entry_slot(entry)) + slot_first(entry_slot(entry));
  endfunction

  // write-back group of a slot of P products
  function automatic int slot_group(input int slot);
    return (slot == 0) ? 0 : slot + 1;
  endfunction

  // offset of the cycle in which a group is written into the lane bank
  function automatic int group_write(input int group);
    case (group)
      0: return 12;
      1: return 13;
      2: return 14;
      3: return 15;
      default: return 17;
    endcase
  endfunction

  // upper triangle, row by row
  function automatic int entry_row(input int entry);
    int index;
    index = 0;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = i; j < TAPS; j++) begin
        if (index == entry) return i;
        index++;
      end
    end
    return 0;
  endfunction

  function automatic int entry_col(input int entry);
    int index;
    index = 0;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = i; j < TAPS; j++) begin
        if (index == entry) return j;
        index++;
      end
    end
    return 0;
  endfunction

  function automatic int entry_of(input int row, input int col);
    int low;
    int high;
    low = (row < col) ? row : col;
    high = (row < col) ? col : row;
    return low * TAPS - (low * (low - 1)) / 2 + high - low;
  endfunction

endpackage
