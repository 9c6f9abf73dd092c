-- Write retry pipeline of one channel, one rule firing per clock edge

const
  -- sizes and settings
  SLOTS: 12;
  KEEP: 2;
  STALL_AT: 7;
  EDC_LAT: 1;
  RETRY_LIMIT: 1;

  -- A burst enters the input register at edge e only if the stall register
  -- was 0 in cycle e - STALL_DELAY (9 in the design).
  STALL_DELAY: 2;

  -- Replay start, bursts before the failing one (2 for the late ECO)
  START_BACK: 0;

  -- The decision tells a result of a re-sent earlier burst by its slot, which
  -- differs from the oldest unchecked one. Otherwise every result of the
  -- current generation counts for the oldest unchecked slot.
  RESENT_BY_SLOT: 1;

  -- A mismatch of a re-sent earlier burst counts against the oldest unchecked
  -- slot and restarts the replay. Otherwise the result is discarded.
  RESENT_COUNTS: 1;

  -- A re-sent result counts only while the replay's span before the oldest
  -- unchecked slot is not empty, which a retirement makes it
  RESENT_SPAN: 1;

  -- The replay goes back from the oldest unchecked slot, and not from the slot
  -- whose result failed
  START_FROM_OLDEST: 1;

  -- After a retirement the replay restarts at the next slot
  RETIRE_REPLAY: 1;

  -- check queue length, PHY output register to EDC compare
  COMPARE_AGE: EDC_LAT + 2;

  -- The check queue takes the generation when a burst leaves the PHY, instead
  -- of the one the burst was given at the replay select
  GEN_AT_QUEUE: 0;

  -- After a retirement, a burst written in the decision cycle is the newest slot
  RETIRE_INCLUDES_WRITE: 0;

  -- Every burst at the PHY is marked for the controller, not only replayed ones
  MARK_EVERY_BURST: 1;

  -- The controller may stop, so that the liveness property can be proved
  CHECK_LIVENESS: 0;

  -- Read data on the EDC lanes acts as a mismatch, so it can be left out
  COLLISIONS: 1;

  -- Edges from the decision to the first replayed burst at the PHY
  REPLAY_DEPTH: 3;

  IDS: 2 * SLOTS;
  GHOST_EPOCHS: 4;

type
  Slot: 0..SLOTS - 1;
  Count: 0..SLOTS;
  Id: 0..IDS - 1;
  Gen: 0..1;
  Epoch: 0..GHOST_EPOCHS - 1;
  Outcome: enum { PASS, MISMATCH, COLLISION };
  DramState: enum { NOT_WRITTEN, GOOD, BAD };

  -- The epoch is a reference field, set when the burst reaches the PHY
  Burst: record
    valid: boolean;
    slot: Slot;
    data: Id;
    gen: Gen;
    marked: boolean;
    epoch: Epoch;
  end;

  Arrival: record
    valid: boolean;
    id: Id;
  end;

  Check: record
    valid: boolean;
    slot: Slot;
    gen: Gen;
    failed: boolean;
    id: Id;
    epoch: Epoch;
  end;

  ReadAddress: record
    valid: boolean;
    slot: Slot;
  end;

var
  -- controller
  next_id: Id;
  accepted: 0..SLOTS + KEEP;
  stall_history: array [1..STALL_DELAY] of boolean;

  -- write pipeline
  input_reg: Arrival;
  select_reg: Burst;
  crc_reg: Burst;
  phy_reg: Burst;

  -- history and its tables
  ram: array [Slot] of Id;
  write_slot: Slot;
  filled: Count;
  oldest: Slot;
  unchecked: Count;
  retries: 0..RETRY_LIMIT;
  replay_back: 0..START_BACK;
  gen: Gen;

  -- EDC check queue and retry loop
  check_queue: array [1..COMPARE_AGE] of Check;
  mismatch_reg: Check;
  read_address: ReadAddress;
  replay_active: boolean;
  replay_slot: Slot;
  stall: boolean;

  -- reference state of the checker
  due_1: Arrival;
  due_2: Arrival;
  phy_next: Id;
  phy_fresh: Id;
  ref_oldest: Id;
  ref_fails: 0..RETRY_LIMIT;
  ref_epoch: Epoch;
  restart_due: boolean;
  restart_id: Id;
  floor_set: boolean;
  floor: Id;
  loop_timer: 0..REPLAY_DEPTH;
  dram: array [Slot] of DramState;
  retired: array [Slot] of boolean;
  quiet: boolean;
  has_victim: boolean;
  victim: Id;

-- modular slot arithmetic

function slot_of(i: Id): Slot;
begin
  return i % SLOTS;
end;

function slot_plus(s: Slot; k: 0..SLOTS): Slot;
begin
  return (s + k) % SLOTS;
end;

function slot_minus(s: Slot; k: 0..SLOTS): Slot;
begin
  return (s + SLOTS - k) % SLOTS;
end;

function id_plus(i: Id; k: 0..IDS): Id;
begin
  return (i + k) % IDS;
end;

function id_minus(i: Id; k: 0..IDS): Id;
begin
  return (i + IDS - k) % IDS;
end;

function id_ahead(a: Id; b: Id): 0..IDS - 1;
begin
  return (a + IDS - b) % IDS;
end;

function min(a: 0..IDS; b: 0..IDS): 0..IDS;
begin
  if a < b then return a; else return b; end;
end;

function kept(): Count;
begin
  return min(KEEP, filled - unchecked);
end;

function is_kept(s: Slot): boolean;
var distance: Count;
begin
  distance := (oldest + SLOTS - s) % SLOTS;
  return distance >= 1 & distance <= kept();
end;

function ref_kept(i: Id): boolean;
var distance: 0..IDS - 1;
begin
  distance := id_ahead(ref_oldest, i);
  return distance >= 1 & distance <= KEEP;
end;

function ref_live(c: Check): boolean;
begin
  return c.epoch = ref_epoch & !restart_due & !ref_kept(c.id);
end;

-- bursts a replay may go back over: since reset, and after the last retirement
function ref_back(): 0..IDS;
var back: 0..IDS;
begin
  if START_BACK = 0 then
    return 0;
  end;
  back := min(START_BACK, accepted - id_ahead(next_id, ref_oldest));
  if floor_set then
    back := min(back, id_ahead(ref_oldest, floor));
  end;
  return back;
end;

-- a burst before the oldest unchecked one, sent again by the running replay
function ref_resent(c: Check): boolean;
var distance: 0..IDS - 1;
begin
  distance := id_ahead(ref_oldest, c.id);
  return c.epoch = ref_epoch & !restart_due & distance >= 1
    & (distance <= ref_back() | (RESENT_SPAN = 0 & distance <= KEEP));
end;

procedure ref_advance();
begin
  ref_oldest := id_plus(ref_oldest, 1);
  ref_fails := 0;
  if floor_set & id_ahead(ref_oldest, floor) >= START_BACK then
    floor_set := false;
    undefine floor;
  end;
end;

-- stall register value that still limits a burst captured at the next edge
function stall_seen(): boolean;
begin
  if STALL_DELAY = 1 then
    return stall;
  end;
  return stall_history[STALL_DELAY - 1];
end;

function idle(): boolean;
begin
  return !input_reg.valid & !select_reg.valid & !crc_reg.valid & !phy_reg.valid
    & !mismatch_reg.valid & !read_address.valid & !replay_active & unchecked = 0
    & forall j: 1..COMPARE_AGE do !check_queue[j].valid end;
end;

-- idle fields are undefined so that equal states compare equal

procedure clear_burst(var b: Burst);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_check(var c: Check);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_arrival(var a: Arrival);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_address(var r: ReadAddress);
begin
  undefine r;
  r.valid := false;
end;

-- The slot KEEP places behind the oldest unchecked one leaves the history,
-- so its contents are dropped and any later read of it is an error.
procedure advance_oldest();
var released: Slot;
begin
  released := slot_minus(oldest, KEEP);
  if filled - unchecked >= KEEP then
    undefine ram[released];
    undefine dram[released];
    undefine retired[released];
  end;
  oldest := slot_plus(oldest, 1);
  unchecked := unchecked - 1;
  retries := 0;
end;

startstate
begin
  next_id := 0;
  accepted := 0;
  for k: 1..STALL_DELAY do
    stall_history[k] := false;
  end;

  clear_arrival(input_reg);
  clear_burst(select_reg);
  clear_burst(crc_reg);
  clear_burst(phy_reg);

  undefine ram;
  write_slot := 0;
  filled := 0;
  oldest := 0;
  unchecked := 0;
  retries := 0;
  replay_back := 0;
  gen := 0;

  for j: 1..COMPARE_AGE do
    clear_check(check_queue[j]);
  end;
  clear_check(mismatch_reg);
  clear_address(read_address);
  replay_active := false;
  undefine replay_slot;
  stall := false;

  clear_arrival(due_1);
  clear_arrival(due_2);
  phy_next := 0;
  phy_fresh := 0;
  ref_oldest := 0;
  ref_fails := 0;
  ref_epoch := 0;
  restart_due := false;
  undefine restart_id;
  floor_set := false;
  undefine floor;
  loop_timer := 0;
  undefine dram;
  undefine retired;
  quiet := false;
  has_victim := false;
  undefine victim;
end;

-- One clock edge. The controller may send a burst, and the EDC compare of the
-- oldest queued check gives an outcome.

ruleset arrive: boolean; outcome: Outcome do
rule "clock edge"
  (!arrive | (!quiet & !stall_seen()))
  & (outcome = PASS | (!quiet & check_queue[COMPARE_AGE].valid))
  & (outcome != COLLISION | COLLISIONS = 1)
==>
var
  input_now: Arrival;
  select_now: Burst;
  crc_now: Burst;
  read_now: ReadAddress;
  mismatch_now: Check;
  compared: Check;
  gen_now: Gen;
  replay_now: boolean;
  unchecked_now: Count;
  writing: boolean;
  due: Arrival;
  b: Burst;
  expected: Id;
  jump: boolean;
  current: boolean;
  own: boolean;
  other: boolean;
  pass_now: boolean;
  fail_now: boolean;
  live: boolean;
  resent: boolean;
  ref_pass: boolean;
  ref_fail: boolean;
  retired_id: Id;
  base: Slot;
  failed: boolean;
  replay_starts: boolean;
  first: Slot;
  back: 0..IDS;
  read_slot: Slot;
  effective: Outcome;
begin
  input_now := input_reg;
  select_now := select_reg;
  crc_now := crc_reg;
  read_now := read_address;
  mismatch_now := mismatch_reg;
  compared := check_queue[COMPARE_AGE];
  gen_now := gen;
  replay_now := replay_active;
  unchecked_now := unchecked;
  writing := input_now.valid;

  -- PHY output register and the order checker
  b := crc_now;
  due := due_2;
  if b.valid then
    jump := restart_due & loop_timer = 1;
    if jump then
      expected := restart_id;
      ref_epoch := (ref_epoch + 1) % GHOST_EPOCHS;
      restart_due := false;
    else
      expected := phy_next;
    end;
    assert b.slot = slot_of(expected) "burst reaches the PHY out of order";
    assert b.data = expected "replayed burst is not the data of its slot";
    assert id_ahead(phy_fresh, expected) <= SLOTS "burst sent ahead of an unsent one";
    if expected = phy_fresh then
      phy_fresh := id_plus(phy_fresh, 1);
    else
      assert b.marked "repeated burst is not marked";
    end;
    assert b.marked | expected = id_minus(phy_fresh, 1) "unmarked burst is not new";
    phy_next := id_plus(expected, 1);
    b.epoch := ref_epoch;
  end;
  assert !(restart_due & loop_timer = 1) "first replayed burst later than the retry loop";
  if loop_timer > 0 then
    loop_timer := loop_timer - 1;
  end;

  -- With replayed bursts marked alone, a controller must tell from the marks
  -- where each of its bursts went.
  if MARK_EVERY_BURST = 1 then
    assert !b.valid | b.marked "burst at the PHY is not marked";
  elsif due.valid then
    assert b.valid "no burst and no mark when a burst is due at the PHY";
    assert b.marked | b.data = due.id "unmarked burst is not the one due";
  else
    assert !b.valid | b.marked "unmarked burst at the PHY that is not due";
  end;
  if MARK_EVERY_BURST = 0 then
    due_2 := due_1;
    due_1 := input_now;
  end;

  -- history rule for the slot about to be written
  assert !writing | unchecked_now + kept() < SLOTS "burst arrives with no free slot";
  assert !writing | isundefined(ram[write_slot]) "burst overwrites a slot still in the history";

  -- decision: the RAM samples its read address
  replay_starts := false;
  if mismatch_now.valid then
    failed := mismatch_now.failed;
    current := mismatch_now.gen = gen_now;
    own := current & (mismatch_now.slot = oldest | RESENT_BY_SLOT = 0);
    other := current & !own & (replay_back != 0 | RESENT_SPAN = 0);
    if other then
      assert (oldest + SLOTS - mismatch_now.slot) % SLOTS <= replay_back | RESENT_SPAN = 0
        "re-sent result outside the replay's span";
    end;
    pass_now := own & !failed;
    fail_now := (own | (other & RESENT_COUNTS = 1)) & failed;
    live := ref_live(mismatch_now);
    resent := ref_resent(mismatch_now);
    ref_pass := live & !failed;
    ref_fail := (live | (resent & RESENT_COUNTS = 1)) & failed;
    assert (pass_now | fail_now) = (ref_pass | ref_fail) "result counted or discarded against its transmission";
    assert fail_now = ref_fail "mismatch counted against the wrong burst";
    if START_BACK = 0 & mismatch_now.epoch = ref_epoch & !restart_due then
      assert mismatch_now.id = ref_oldest "EDC result arrives out of order";
    end;
    cover !(pass_now | fail_now) "EDC result discarded";
    cover START_BACK = 0 | (resent & failed) "mismatch of a re-sent earlier burst";

    if pass_now | fail_now then
      assert unchecked > 0 & (mismatch_now.slot = oldest | !own) "EDC result for a slot with no check due";
      -- A replay outlasts the retry loop only when more bursts are unchecked
      -- than the loop holds, which small histories do not reach.
      cover (failed & replay_now) | STALL_AT + STALL_DELAY + 1 < EDC_LAT + 9
        "mismatch during a replay";
      if pass_now then
        advance_oldest();
        if replay_back < START_BACK then
          replay_back := replay_back + 1;
        end;
      elsif retries = RETRY_LIMIT then
        cover true "burst retired";
        advance_oldest();
        replay_back := 0;
        if RETIRE_REPLAY = 1 & (unchecked > 0 | (RETIRE_INCLUDES_WRITE = 1 & writing)) then
          replay_starts := true;
          first := oldest;
        end;
      else
        retries := retries + 1;
        base := oldest;
        if START_FROM_OLDEST = 0 then
          base := mismatch_now.slot;
        end;
        replay_starts := true;
        first := slot_minus(base, replay_back);
      end;
    end;

    -- reference
    if ref_pass then
      dram[slot_of(ref_oldest)] := GOOD;
      ref_advance();
    elsif ref_fail then
      if ref_fails = RETRY_LIMIT then
        -- A retirement leaves the re-sent bursts before it as they were last written.
        retired_id := ref_oldest;
        dram[slot_of(retired_id)] := BAD;
        for k: 0..START_BACK do
          if k <= ref_back() & k < KEEP then
            retired[slot_of(id_minus(retired_id, k))] := true;
          end;
        end;
        ref_advance();
        floor_set := START_BACK > 0;
        if floor_set then
          floor := ref_oldest;
        end;
        if RETIRE_REPLAY = 1
          & id_ahead(next_id, ref_oldest) > ((writing & RETIRE_INCLUDES_WRITE = 0) ? 1 : 0) then
          restart_due := true;
          restart_id := ref_oldest;
        end;
      else
        ref_fails := ref_fails + 1;
        restart_due := true;
        restart_id := id_minus(ref_oldest, ref_back());
      end;
      if restart_due then
        loop_timer := REPLAY_DEPTH;
      end;
    end;
    assert oldest = slot_of(ref_oldest) "oldest unchecked slot differs from the reference";
    assert retries = ref_fails "retry count differs from the reference";
    assert replay_starts = ((ref_pass | ref_fail) & restart_due) "replay decision differs from the reference";
  end;

  -- replay pointer and read address
  if replay_starts then
    gen := 1 - gen;
    replay_active := true;
    read_slot := first;
  elsif replay_now then
    read_slot := replay_slot;
  end;
  if replay_starts | replay_now then
    if read_slot != write_slot then
      read_address.valid := true;
      read_address.slot := read_slot;
      replay_slot := slot_plus(read_slot, 1);
    elsif writing then
      cover true "replay waits a cycle for a slot being written";
      clear_address(read_address);
      replay_slot := read_slot;
    else
      assert !replay_starts "replay decided with nothing to send";
      clear_address(read_address);
      replay_active := false;
      undefine replay_slot;
    end;
  else
    clear_address(read_address);
  end;
  if read_address.valid & writing then
    assert read_address.slot != write_slot "slot read in the cycle in which it is written";
  end;

  -- replay select: history data during a replay, otherwise the new burst
  if replay_now then
    if read_now.valid then
      select_reg.valid := true;
      select_reg.slot := read_now.slot;
      select_reg.data := ram[read_now.slot];
      select_reg.gen := gen_now;
      select_reg.marked := true;
      undefine select_reg.epoch;
    else
      clear_burst(select_reg);
    end;
  elsif writing then
    select_reg.valid := true;
    select_reg.slot := write_slot;
    select_reg.data := input_now.id;
    select_reg.gen := gen_now;
    select_reg.marked := MARK_EVERY_BURST = 1;
    undefine select_reg.epoch;
  else
    clear_burst(select_reg);
  end;

  -- RAM write of the new burst, in the same edge
  if writing then
    cover replay_now "burst written during a replay";
    ram[write_slot] := input_now.id;
    dram[write_slot] := NOT_WRITTEN;
    retired[write_slot] := false;
    write_slot := slot_plus(write_slot, 1);
    if filled < SLOTS then
      filled := filled + 1;
    end;
    unchecked := unchecked + 1;
  end;

  -- CRC and PHY registers, EDC check queue
  crc_reg := select_now;
  for j := COMPARE_AGE to 2 by -1 do
    check_queue[j] := check_queue[j - 1];
  end;
  if phy_reg.valid then
    check_queue[1].valid := true;
    check_queue[1].slot := phy_reg.slot;
    if GEN_AT_QUEUE = 1 then
      check_queue[1].gen := gen_now;
    else
      check_queue[1].gen := phy_reg.gen;
    end;
    check_queue[1].id := phy_reg.data;
    check_queue[1].epoch := phy_reg.epoch;
    undefine check_queue[1].failed;
  else
    clear_check(check_queue[1]);
  end;
  phy_reg := b;

  -- EDC compare, mismatch registered
  if compared.valid then
    effective := outcome;
    if quiet then
      if has_victim & ref_live(compared) & compared.id = victim then
        effective := MISMATCH;
      else
        effective := PASS;
      end;
    end;
    cover effective = COLLISION | COLLISIONS = 0 "read data on the EDC lanes when write EDC is due";
    mismatch_reg := compared;
    mismatch_reg.failed := effective != PASS;
  else
    clear_check(mismatch_reg);
  end;

  -- DFI input register
  if arrive then
    cover stall "burst accepted after the stall rose";
    input_reg.valid := true;
    input_reg.id := next_id;
    next_id := id_plus(next_id, 1);
    if START_BACK > 0 & accepted < SLOTS + KEEP then
      accepted := accepted + 1;
    end;
  else
    clear_arrival(input_reg);
  end;

  -- stall output register, and its past values up to the oldest one used
  if STALL_DELAY > 1 then
    for k: 1..STALL_DELAY do
      if k > 2 then
        stall_history[STALL_DELAY + 2 - k] := stall_history[STALL_DELAY + 1 - k];
      end;
    end;
    stall_history[1] := stall;
  end;
  stall := replay_active | unchecked_now >= STALL_AT;
end;
end;

-- from here on the controller sends nothing and only one burst may keep failing

rule "controller stops, all EDC passes"
  CHECK_LIVENESS = 1 & !quiet
==>
begin
  quiet := true;
  has_victim := false;
end;

rule "controller stops, oldest burst always fails"
  CHECK_LIVENESS = 1 & !quiet & unchecked > 0
==>
begin
  quiet := true;
  has_victim := true;
  victim := ref_oldest;
end;

-- ownership

invariant "slot accounting"
  (oldest + unchecked) % SLOTS = write_slot & unchecked + kept() <= SLOTS;

invariant "unchecked and kept slots hold their bursts"
  forall s: Slot do
    ((s + SLOTS - oldest) % SLOTS < unchecked | is_kept(s)) -> !isundefined(ram[s])
  end;

invariant "stall while the history is near full or a replay runs"
  replay_active -> stall;

-- data

invariant "quiet channel leaves every burst in the DRAM"
  idle() -> forall s: Slot do
    isundefined(ram[s]) | dram[s] = GOOD | retired[s]
  end;

-- deadlock and livelock

liveness "stall falls once the controller stops and EDC stops failing"
  CHECK_LIVENESS = 0 | (quiet & idle() & !stall);

-- scenarios the run must reach

cover "history at the limit that the stall allows"
  unchecked = STALL_AT + STALL_DELAY + 1;

cover "stall from the history alone"
  stall & !replay_active;
