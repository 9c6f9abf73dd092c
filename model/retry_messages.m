-- Write retry of one channel as messages between controller, gearbox and DRAM

const
  -- sizes and settings
  SLOTS: 8;
  KEEP: 2;
  STALL_AT: 4;
  RETRY_LIMIT: 1;

  -- bursts that may still arrive after the stall rises
  WINDOW: 2;

  -- transmissions in flight to the DRAM and back
  WIRE: 6;

  -- Replay start, bursts before the failing one (2 for the late ECO)
  START_BACK: 0;

  -- The gearbox tells a result of a re-sent earlier burst by its slot, which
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

  -- Record the DRAM writes of bursts replayed from before the failing one
  CHECK_RESENT: 1;

  -- Every burst at the PHY is marked and the controller commands each mark.
  -- Otherwise only replayed bursts are marked and new ones are commanded when sent.
  MARK_EVERY_BURST: 1;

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

  -- The slot is the id modulo SLOTS. Id and epoch are reference fields.
  Transmission: record
    id: Id;
    gen: Gen;
    epoch: Epoch;
  end;

var
  -- controller
  next_id: Id;
  accepted: Count;
  window: 0..WINDOW;
  commands: array [0..SLOTS - 1] of Id;
  command_count: 0..SLOTS;

  -- gearbox
  ram: array [Slot] of Id;
  write_slot: Slot;
  filled: Count;
  oldest: Slot;
  unchecked: Count;
  send_slot: Slot;
  to_send: Count;
  replaying: boolean;
  gen: Gen;
  retries: 0..RETRY_LIMIT;
  replay_back: 0..START_BACK;
  stall: boolean;

  -- transmissions whose EDC result has not yet returned
  wire: array [0..WIRE - 1] of Transmission;
  wire_count: 0..WIRE;

  -- reference state of the checker
  phy_next: Id;
  phy_fresh: Id;
  ref_oldest: Id;
  ref_fails: 0..RETRY_LIMIT;
  ref_epoch: Epoch;
  restart_due: boolean;
  restart_id: Id;
  floor_set: boolean;
  floor: Id;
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

-- kept slots before the oldest unchecked one
function kept(): Count;
begin
  return min(KEEP, filled - unchecked);
end;

-- a kept slot lies 1 to kept() slots before the oldest unchecked one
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

-- whether the checker counts a returning result as the oldest burst's own
function ref_live(t: Transmission): boolean;
begin
  return t.epoch = ref_epoch & !restart_due & !ref_kept(t.id);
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
function ref_resent(t: Transmission): boolean;
var distance: 0..IDS - 1;
begin
  distance := id_ahead(ref_oldest, t.id);
  return t.epoch = ref_epoch & !restart_due & distance >= 1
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

function forced_outcome(t: Transmission): Outcome;
begin
  if has_victim & ref_live(t) & t.id = victim then
    return MISMATCH;
  end;
  return PASS;
end;

function idle(): boolean;
begin
  return wire_count = 0 & to_send = 0 & unchecked = 0 & !replaying;
end;

-- stall level and honour window

procedure update_stall();
var raise: boolean;
begin
  raise := replaying | unchecked >= STALL_AT;
  if raise & !stall then
    window := WINDOW;
  end;
  if !raise then
    window := 0;
  end;
  stall := raise;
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

procedure start_replay(first: Slot);
begin
  gen := 1 - gen;
  send_slot := first;
  to_send := (write_slot + SLOTS - first) % SLOTS;
  replaying := true;
end;

procedure push_command(i: Id);
begin
  assert command_count < SLOTS "command queue overflow";
  commands[command_count] := i;
  command_count := command_count + 1;
end;

procedure pair_command(i: Id);
begin
  assert command_count > 0 "data at the PHY without a write command";
  assert commands[0] = i "PHY paired a write command with another burst's data";
  for k := 0 to SLOTS - 2 do
    if k + 1 < command_count then
      commands[k] := commands[k + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

startstate
begin
  next_id := 0;
  accepted := 0;
  window := 0;
  undefine commands;
  command_count := 0;

  undefine ram;
  write_slot := 0;
  filled := 0;
  oldest := 0;
  unchecked := 0;
  send_slot := 0;
  to_send := 0;
  replaying := false;
  gen := 0;
  retries := 0;
  replay_back := 0;
  stall := false;

  undefine wire;
  wire_count := 0;

  phy_next := 0;
  phy_fresh := 0;
  ref_oldest := 0;
  ref_fails := 0;
  ref_epoch := 0;
  restart_due := false;
  undefine restart_id;
  floor_set := false;
  undefine floor;
  undefine dram;
  undefine retired;
  quiet := false;
  has_victim := false;
  undefine victim;
end;

-- controller sends a write burst

rule "controller sends burst"
  !quiet & (!stall | window > 0)
==>
begin
  if stall then
    window := window - 1;
  end;

  assert unchecked + kept() < SLOTS "burst arrives with no free slot";
  assert isundefined(ram[write_slot]) "burst overwrites a slot still in the history";
  assert slot_of(next_id) = write_slot "slot number out of step";

  cover replaying "burst accepted during a replay";

  ram[write_slot] := next_id;
  dram[write_slot] := NOT_WRITTEN;
  retired[write_slot] := false;
  if MARK_EVERY_BURST = 0 then
    push_command(next_id);
  end;

  write_slot := slot_plus(write_slot, 1);
  if filled < SLOTS then
    filled := filled + 1;
  end;
  unchecked := unchecked + 1;
  to_send := to_send + 1;
  next_id := id_plus(next_id, 1);
  if START_BACK > 0 & accepted < SLOTS then
    accepted := accepted + 1;
  end;

  update_stall();
end;

-- gearbox sends the next burst to the PHY, from the history during a replay

rule "gearbox sends burst"
  to_send > 0 & wire_count < WIRE
==>
var
  data: Id;
  expected: Id;
  marked: boolean;
begin
  data := ram[send_slot];
  marked := replaying | MARK_EVERY_BURST = 1;

  -- order at the PHY
  if restart_due & send_slot = slot_of(restart_id) then
    expected := restart_id;
    ref_epoch := (ref_epoch + 1) % GHOST_EPOCHS;
    restart_due := false;
  else
    assert send_slot = slot_of(phy_next) "burst reaches the PHY out of order";
    expected := phy_next;
  end;
  assert data = expected "replayed burst is not the data of its slot";
  assert id_ahead(phy_fresh, expected) <= SLOTS "burst sent ahead of an unsent one";
  if expected = phy_fresh then
    phy_fresh := id_plus(phy_fresh, 1);
  else
    assert marked "repeated burst is not marked";
  end;
  phy_next := id_plus(expected, 1);

  -- the PHY pairs data with write commands in order
  if marked then
    push_command(expected);
  end;
  pair_command(expected);

  wire[wire_count].id := expected;
  wire[wire_count].gen := gen;
  wire[wire_count].epoch := ref_epoch;
  wire_count := wire_count + 1;

  send_slot := slot_plus(send_slot, 1);
  to_send := to_send - 1;
  if to_send = 0 then
    replaying := false;
  end;

  update_stall();
end;

-- EDC result of the oldest transmission returns

ruleset outcome: Outcome do
rule "EDC result returns"
  wire_count > 0 & (!quiet | outcome = forced_outcome(wire[0]))
==>
var
  t: Transmission;
  s: Slot;
  live: boolean;
  resent: boolean;
  current: boolean;
  own: boolean;
  other: boolean;
  failed: boolean;
  fail_now: boolean;
  pass_now: boolean;
  ref_fail: boolean;
  ref_pass: boolean;
  retired_id: Id;
  back: 0..IDS;
  base: Slot;
begin
  t := wire[0];
  s := slot_of(t.id);
  for k := 0 to WIRE - 2 do
    if k + 1 < wire_count then
      wire[k] := wire[k + 1];
    end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];

  live := ref_live(t);
  resent := ref_resent(t);
  failed := outcome != PASS;

  -- The DRAM keeps the last write of each burst. Only the final write of an
  -- unchecked burst matters, so earlier ones are not recorded.
  assert ram[s] = t.id "EDC result for a burst no longer in the history";
  if live | (CHECK_RESENT = 1 & ref_kept(t.id)) then
    if failed then
      dram[s] := BAD;
    else
      dram[s] := GOOD;
    end;
  end;

  if START_BACK = 0 & t.epoch = ref_epoch & !restart_due then
    assert t.id = ref_oldest "EDC result arrives out of order";
  end;

  -- gearbox: the tag, then the slot against the oldest unchecked one
  current := t.gen = gen;
  own := current & (s = oldest | RESENT_BY_SLOT = 0);
  other := current & !own & (replay_back != 0 | RESENT_SPAN = 0);
  if other then
    assert (oldest + SLOTS - s) % SLOTS <= replay_back | RESENT_SPAN = 0
      "re-sent result outside the replay's span";
  end;
  pass_now := own & !failed;
  fail_now := (own | (other & RESENT_COUNTS = 1)) & failed;
  ref_pass := live & !failed;
  ref_fail := (live | (resent & RESENT_COUNTS = 1)) & failed;
  assert (pass_now | fail_now) = (ref_pass | ref_fail) "result counted or discarded against its transmission";
  assert fail_now = ref_fail "mismatch counted against the wrong burst";
  cover START_BACK = 0 | (resent & failed) "mismatch of a re-sent earlier burst";
  if pass_now | fail_now then
    assert unchecked > 0 & (s = oldest | !own) "EDC result for a slot with no check due";
    cover failed & replaying & to_send > 0 "mismatch abandons a running replay";
    if pass_now then
      advance_oldest();
      if replay_back < START_BACK then
        replay_back := replay_back + 1;
      end;
    elsif retries = RETRY_LIMIT then
      cover true "burst retired";
      advance_oldest();
      replay_back := 0;
      if RETIRE_REPLAY = 1 & unchecked > 0 then
        start_replay(oldest);
      end;
    else
      cover START_BACK = 0 | RETRY_LIMIT < 2 | !own "replay restarted by a re-sent burst";
      retries := retries + 1;
      base := oldest;
      if START_FROM_OLDEST = 0 then
        base := s;
      end;
      cover START_BACK = 0 | replay_back < START_BACK "replay start clamped to the history";
      start_replay(slot_minus(base, replay_back));
    end;
  end;
  update_stall();

  -- reference
  if ref_pass then
    ref_advance();
  elsif ref_fail then
    if ref_fails = RETRY_LIMIT then
      -- A retirement leaves the re-sent bursts before it as they were last written.
      retired_id := ref_oldest;
      back := ref_back();
      for k: 0..START_BACK do
        if k <= back & k < KEEP then
          retired[slot_of(id_minus(retired_id, k))] := true;
        end;
      end;
      ref_advance();
      floor_set := START_BACK > 0;
      if floor_set then
        floor := ref_oldest;
      end;
      if RETIRE_REPLAY = 1 & ref_oldest != next_id then
        restart_due := true;
        restart_id := ref_oldest;
      end;
    else
      ref_fails := ref_fails + 1;
      restart_due := true;
      restart_id := id_minus(ref_oldest, ref_back());
    end;
  end;

  assert oldest = slot_of(ref_oldest) "oldest unchecked slot differs from the reference";
  assert retries = ref_fails "retry count differs from the reference";
  if restart_due then
    assert replaying & send_slot = slot_of(restart_id) "replay does not start at the failing slot";
  end;
end;
end;

-- from here on the controller sends nothing and only one burst may keep failing

rule "controller stops, all EDC passes"
  !quiet
==>
begin
  quiet := true;
  has_victim := false;
end;

rule "controller stops, oldest burst always fails"
  !quiet & unchecked > 0
==>
begin
  quiet := true;
  has_victim := true;
  victim := ref_oldest;
end;

-- ownership

invariant "slot accounting"
  (oldest + unchecked) % SLOTS = write_slot
  & (send_slot + to_send) % SLOTS = write_slot
  & unchecked + kept() <= SLOTS;

invariant "unchecked and kept slots hold their bursts"
  forall s: Slot do
    ((s + SLOTS - oldest) % SLOTS < unchecked | is_kept(s)) -> !isundefined(ram[s])
  end;

invariant "every unsent burst is unchecked"
  to_send <= unchecked + START_BACK;

invariant "stall while the history is near full or a replay runs"
  (replaying | unchecked >= STALL_AT) -> stall;

-- data

invariant "quiet channel leaves every burst in the DRAM"
  idle() -> forall s: Slot do
    isundefined(ram[s]) | dram[s] = GOOD | retired[s]
  end;

-- deadlock and livelock

liveness "stall falls once the controller stops and EDC stops failing"
  quiet & idle() & !stall;

-- scenarios the run must reach

cover "stall from the history alone"
  stall & !replaying;

cover "history at the limit that the stall allows"
  unchecked = STALL_AT + WINDOW;

cover "honour window used up"
  stall & window = 0;
