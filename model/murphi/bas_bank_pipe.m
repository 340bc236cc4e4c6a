-- Bosham-BAS bank read-modify-write pipeline, one rule per core_clk edge

const
  -- row 1 takes no update or command, so its entry stays as the clear left it
  -- and the assembler reads it as a row that an update must not disturb
  ROWS : 2;
  UPDATE_ROWS : 1;
  -- sequence numbers modulo 16 stand for modulo 4096, 8 for 2048 and
  -- a 4-bit bitmap for 256 bits
  SEQUENCE : 16;
  HALF : 8;
  MAX_WINDOW : 4;

  -- FAULT selects one deliberate design error for make model-faults (0: none)
  -- and each names the error that the checker must report for it
  FAULT : 0;
  FAULT_SLIDE_FROM_END : 1;       -- finds: window entry differs from the scoreboard rule
  FAULT_READ_ON_WRITE_EDGE : 2;   -- finds: two operations on one SRAM port in one edge
  FAULT_BUBBLE_AFTER_WRITE : 3;   -- finds: bank falls below one update per three cycles
  FAULT_OVERLAP : 4;              -- finds: two updates closer than three cycles

type
  row_t : 0..ROWS-1;
  update_row_t : 0..UPDATE_ROWS-1;
  clear_t : 0..ROWS;
  sequence_t : 0..SEQUENCE-1;
  size_t : 0..MAX_WINDOW-1;
  bit_t : 0..MAX_WINDOW-1;
  shift_t : 0..HALF;
  gap_t : 0..4;

  bitmap_t : array [bit_t] of boolean;

  window_t : record
    start : sequence_t;
    size_m1 : size_t;
    valid : boolean;
  end;

  effect_t : enum { EFFECT_SET, EFFECT_SLIDE, EFFECT_NONE };

  phase_t : enum {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_MIDDLE,
    PHASE_WRITE,
    PHASE_BUBBLE,
    PHASE_COMMAND_2,
    PHASE_COMMAND_3
  };

  input_t : record
    valid : boolean;
    row : row_t;
    sn : sequence_t;
  end;

  middle_t : record
    row : row_t;
    sn : sequence_t;
    window : window_t;
    bitmap : bitmap_t;
    effect : effect_t;
    amount : shift_t;
    bit : bit_t;
  end;

  read_t : record
    valid : boolean;
    row : row_t;
  end;

  command_t : record
    valid : boolean;
    setup : boolean;
    row : row_t;
    start : sequence_t;
    size_m1 : size_t;
  end;

var
  -- SRAMs and their read outputs
  window_ram : array [row_t] of window_t;
  bitmap_ram : array [row_t] of bitmap_t;
  window_out : window_t;
  bitmap_out : bitmap_t;

  -- pipeline
  phase : phase_t;
  clear_row : clear_t;
  bank_input : input_t;
  update_row : row_t;
  update_sn : sequence_t;
  middle : middle_t;

  -- assembler and command ports
  read_request : read_t;
  read_valid : read_t;
  command : command_t;

  -- abstract scoreboard
  spec_window : array [row_t] of window_t;
  spec_bitmap : array [row_t] of bitmap_t;
  gap : gap_t;
  backlog : boolean;
  retired_once : boolean;

function offset(sn : sequence_t; start : sequence_t) : sequence_t;
begin
  return (sn + SEQUENCE - start) % SEQUENCE;
end;

-- The scoreboard rule, applied in arrival order
procedure spec_update(row : row_t; sn : sequence_t);
var d : sequence_t;
    w : 1..MAX_WINDOW;
    s : shift_t;
    moved : bitmap_t;
begin
  if spec_window[row].valid then
    d := offset(sn, spec_window[row].start);
    w := spec_window[row].size_m1 + 1;
    if d < w then
      spec_bitmap[row][d] := true;
    elsif d < HALF then
      s := d - w + 1;
      for k : bit_t do
        moved[k] := k + s < MAX_WINDOW & spec_bitmap[row][(k + s) % MAX_WINDOW];
      end;
      moved[w - 1] := true;
      spec_bitmap[row] := moved;
      spec_window[row].start := (sn + SEQUENCE + 1 - w) % SEQUENCE;
    end;
  end;
end;

-- Middle cycle: d, the slide amount and the bit, from the SRAM outputs
procedure classify(var m : middle_t);
var d : sequence_t;
    e : sequence_t;
    w : 1..MAX_WINDOW;
begin
  d := offset(m.sn, m.window.start);
  w := m.window.size_m1 + 1;
  e := offset(m.sn, (m.window.start + w - 1) % SEQUENCE);
  m.effect := EFFECT_NONE;
  if m.window.valid & FAULT = FAULT_SLIDE_FROM_END then
    if e >= 1 & e < HALF then
      m.effect := EFFECT_SLIDE;
      m.amount := e;
      m.bit := w - 1;
    elsif d < w then
      m.effect := EFFECT_SET;
      m.bit := d;
    end;
  elsif m.window.valid then
    if d < w then
      m.effect := EFFECT_SET;
      m.bit := d;
    elsif d < HALF then
      m.effect := EFFECT_SLIDE;
      m.amount := d - w + 1;
      m.bit := w - 1;
    end;
  end;
  if m.effect != EFFECT_SLIDE then
    m.amount := 0;
  end;
  if m.effect = EFFECT_NONE then
    undefine m.bit;
  end;
end;

-- Write cycle: the shifter output with its bit set
function written_bitmap(m : middle_t) : bitmap_t;
var b : bitmap_t;
begin
  for k : bit_t do
    b[k] := k + m.amount < MAX_WINDOW & m.bitmap[(k + m.amount) % MAX_WINDOW];
  end;
  if m.effect != EFFECT_NONE then
    b[m.bit] := true;
  end;
  return b;
end;

function written_window(m : middle_t) : window_t;
var w : window_t;
begin
  w := m.window;
  if m.effect = EFFECT_SLIDE then
    w.start := (m.sn + SEQUENCE - m.window.size_m1) % SEQUENCE;
  end;
  return w;
end;

function zero_window() : window_t;
var w : window_t;
begin
  w.start := 0;
  w.size_m1 := 0;
  w.valid := false;
  return w;
end;

-- One core_clk edge.  Every decision reads the state before the edge.
procedure clock_edge(load : boolean; load_row : row_t; load_sn : sequence_t);
var window_ops : 0..3;
    bitmap_ops : 0..3;
    take : boolean;
    grant : boolean;
    start_command : boolean;
    next_phase : phase_t;
    retire : boolean;
begin
  window_ops := 0;
  bitmap_ops := 0;
  retire := false;
  next_phase := phase;

  -- assembler takes rd_valid data
  if read_valid.valid then
    if window_out != spec_window[read_valid.row] then
      error "assembler read returns a stale window entry";
    end;
    if spec_window[read_valid.row].valid & bitmap_out != spec_bitmap[read_valid.row] then
      error "assembler read returns a stale bitmap";
    end;
  end;

  -- which operation owns this edge
  start_command := phase = PHASE_IDLE & command.valid;
  take := bank_input.valid & !start_command
        & (phase = PHASE_IDLE | (FAULT = FAULT_OVERLAP & phase = PHASE_WRITE));
  grant := read_request.valid & !take
         & (phase = PHASE_MIDDLE | (phase = PHASE_IDLE & !start_command)
            | (FAULT = FAULT_READ_ON_WRITE_EDGE & phase = PHASE_WRITE));

  -- post-reset clear, one row per edge
  if phase = PHASE_CLEAR then
    window_ram[clear_row] := zero_window();
    window_ops := window_ops + 1;
    spec_window[clear_row] := zero_window();
    clear_row := clear_row + 1;
    if clear_row = ROWS then
      next_phase := PHASE_IDLE;
      undefine clear_row;
    end;
  end;

  -- write edge of an update
  -- Only what changes is written: the window entry on a slide, the bitmap
  -- on a set or a slide.
  if phase = PHASE_WRITE then
    if middle.effect = EFFECT_SLIDE then
      window_ram[middle.row] := written_window(middle);
      window_ops := window_ops + 1;
    end;
    if middle.effect != EFFECT_NONE then
      bitmap_ram[middle.row] := written_bitmap(middle);
      bitmap_ops := bitmap_ops + 1;
    end;
    spec_update(middle.row, middle.sn);
    if window_ram[middle.row] != spec_window[middle.row] then
      error "window entry differs from the scoreboard rule";
    end;
    if spec_window[middle.row].valid & bitmap_ram[middle.row] != spec_bitmap[middle.row] then
      error "bitmap differs from the scoreboard rule";
    end;
    retire := true;
    undefine middle;
    if FAULT = FAULT_BUBBLE_AFTER_WRITE then
      next_phase := PHASE_BUBBLE;
    else
      next_phase := PHASE_IDLE;
    end;
  end;

  if phase = PHASE_BUBBLE then
    next_phase := PHASE_IDLE;
  end;

  -- middle edge registers the read data
  if phase = PHASE_MIDDLE then
    middle.row := update_row;
    middle.sn := update_sn;
    middle.window := window_out;
    middle.bitmap := bitmap_out;
    classify(middle);
    undefine update_row;
    undefine update_sn;
    next_phase := PHASE_WRITE;
  end;

  -- command slot: two free edges, then the write edge
  if start_command then
    next_phase := PHASE_COMMAND_2;
  end;
  if phase = PHASE_COMMAND_2 then
    next_phase := PHASE_COMMAND_3;
  end;
  if phase = PHASE_COMMAND_3 then
    if command.setup then
      window_ram[command.row].start := command.start;
      window_ram[command.row].size_m1 := command.size_m1;
      window_ram[command.row].valid := true;
      for k : bit_t do
        bitmap_ram[command.row][k] := false;
      end;
      bitmap_ops := bitmap_ops + 1;
    else
      window_ram[command.row] := zero_window();
    end;
    window_ops := window_ops + 1;

    if command.setup then
      spec_window[command.row].start := command.start;
      spec_window[command.row].size_m1 := command.size_m1;
      spec_window[command.row].valid := true;
      for k : bit_t do
        spec_bitmap[command.row][k] := false;
      end;
    else
      spec_window[command.row] := zero_window();
    end;
    undefine command;
    command.valid := false;
    next_phase := PHASE_IDLE;
  end;

  -- read edge of an update, or an assembler read
  undefine window_out;
  undefine bitmap_out;
  undefine read_valid;
  read_valid.valid := false;
  if take then
    window_out := window_ram[bank_input.row];
    bitmap_out := bitmap_ram[bank_input.row];
    window_ops := window_ops + 1;
    bitmap_ops := bitmap_ops + 1;
    update_row := bank_input.row;
    update_sn := bank_input.sn;
    next_phase := PHASE_MIDDLE;
  end;
  if grant then
    window_out := window_ram[read_request.row];
    bitmap_out := bitmap_ram[read_request.row];
    window_ops := window_ops + 1;
    bitmap_ops := bitmap_ops + 1;
    read_valid := read_request;
    undefine read_request;
    read_request.valid := false;
  end;

  if window_ops > 1 | bitmap_ops > 1 then
    error "two operations on one SRAM port in one edge";
  end;

  -- rate: with a record always waiting, retires are exactly three edges apart
  if retire then
    if retired_once & gap < 2 then
      error "two updates closer than three cycles";
    end;
    if retired_once & backlog & gap != 2 then
      error "bank falls below one update per three cycles";
    end;
    retired_once := true;
    gap := 0;
  elsif gap < 4 then
    gap := gap + 1;
  end;

  -- crossbar loads the input register on the edge that empties it
  if take then
    undefine bank_input;
    bank_input.valid := false;
  end;
  if load then
    if bank_input.valid then
      error "crossbar loads a full input register";
    end;
    bank_input.valid := true;
    bank_input.row := load_row;
    bank_input.sn := load_sn;
  end;
  if retire then
    backlog := bank_input.valid;
  end;

  phase := next_phase;
end;

function can_load() : boolean;
begin
  return phase != PHASE_CLEAR & !command.valid
       & phase != PHASE_COMMAND_2 & phase != PHASE_COMMAND_3
       & (!bank_input.valid
          | (phase = PHASE_IDLE | (FAULT = FAULT_OVERLAP & phase = PHASE_WRITE)));
end;

-- Bitmap rows power up as all ones, which only a setup clears
startstate
  undefine window_ram;
  for r : row_t do
    for k : bit_t do
      bitmap_ram[r][k] := true;
    end;
  end;
  undefine window_out;
  undefine bitmap_out;
  phase := PHASE_CLEAR;
  clear_row := 0;
  undefine bank_input;
  bank_input.valid := false;
  undefine update_row;
  undefine update_sn;
  undefine middle;
  undefine read_request;
  read_request.valid := false;
  undefine read_valid;
  read_valid.valid := false;
  undefine command;
  command.valid := false;
  undefine spec_window;
  spec_bitmap := bitmap_ram;
  gap := 0;
  backlog := false;
  retired_once := false;
end;

-- Clock edges

rule "edge"
  true
==>
begin
  clock_edge(false, 0, 0);
end;

ruleset r : update_row_t do
  ruleset sn : sequence_t do
    rule "edge, crossbar loads a record"
      can_load()
    ==>
    begin
      clock_edge(true, r, sn);
    end;
  end;
end;

-- Assembler and command engine requests, held until served

ruleset r : row_t do
  rule "assembler raises rd_req"
    phase != PHASE_CLEAR & !read_request.valid
  ==>
  begin
    read_request.valid := true;
    read_request.row := r;
  end;
end;

-- Commands run between PPDUs, so the bank has no record then
ruleset r : update_row_t do
  ruleset start : sequence_t do
    ruleset size_m1 : size_t do
      rule "command engine sets up a session"
        phase = PHASE_IDLE & !command.valid & !bank_input.valid
      ==>
      begin
        command.valid := true;
        command.setup := true;
        command.row := r;
        command.start := start;
        command.size_m1 := size_m1;
      end;
    end;
  end;

  rule "command engine tears down a session"
    phase = PHASE_IDLE & !command.valid & !bank_input.valid
  ==>
  begin
    command.valid := true;
    command.setup := false;
    command.row := r;
    undefine command.start;
    undefine command.size_m1;
  end;
end;

-- Properties

invariant "bits at W and above stay clear"
  phase != PHASE_CLEAR
  -> forall r : row_t do
    spec_window[r].valid
    -> forall k : bit_t do k > spec_window[r].size_m1 -> !bitmap_ram[r][k] end
  end;

invariant "tables match the scoreboard between updates"
  phase = PHASE_IDLE
  -> forall r : row_t do
       window_ram[r] = spec_window[r]
       & (spec_window[r].valid -> bitmap_ram[r] = spec_bitmap[r])
     end;
