const
  LANES : 2;
  PERIOD : 20;
  SKEW_LIMIT : 8;
  SKEW_MAX : PERIOD - SKEW_LIMIT - 1;
  ENTRIES : 2;
  PAIR_WORDS : 4;
  LOSS_THRESHOLD : 2;
  MARKERS_TO_RELEASE : 2;
  START_WORDS : 2;
  CHECK_WORDS : 6;
  REFILL_WORDS : 5;

type
  lane_t : 0..LANES-1;
  holder_t : 0..LANES;
  position_t : 0..PERIOD-1;
  stream_t : 0..2*PERIOD-1;
  entry_t : 0..ENTRIES-1;
  entry_fill_t : 0..ENTRIES;
  pair_slot_t : 0..PAIR_WORDS-1;
  pair_fill_t : 0..PAIR_WORDS;
  fill_t : 0..SKEW_LIMIT+1;

  lock_t : enum { UNLOCKED, REFILL, SEARCH, CHECK, LOCKED };
  source_t : enum { MARKER, DATA };

  -- words carry their place in two marker periods, marker words are 0 and PERIOD
  words_t : record
    count : pair_fill_t;
    word : array [pair_slot_t] of stream_t;
  end;

  lane_state_t : record
    lock : lock_t;
    words_left : 1..CHECK_WORDS;
    boundary : position_t;
    misses : 0..LOSS_THRESHOLD-1;

    -- model only: DATA marks a commit on a near match, and a lock from one is false
    source : source_t;

    writing : boolean;
    seen : boolean;
    overflow : boolean;
    fill : fill_t;

    write_pairs : words_t;
    memory : array [entry_t] of array [0..1] of stream_t;
    write_pointer : entry_t;
    read_pointer : entry_t;
    memory_fill : entry_fill_t;
    read_pending : boolean;
    read_data : array [0..1] of stream_t;
    read_pairs : words_t;

    -- model only: stream place of the marker word that started the write
    group : stream_t;
  end;

var
  time : stream_t;
  lane_offset : array [lane_t] of stream_t;
  lane : array [lane_t] of lane_state_t;
  searcher : holder_t;
  released : boolean;
  read_position : stream_t;

  -- model only
  markers_since_armed : 0..MARKERS_TO_RELEASE;
  missed_while_armed : boolean;

function stream(v : lane_t) : stream_t;
begin
  return (time + 2*PERIOD - lane_offset[v]) % (2*PERIOD);
end;

function position(v : lane_t) : position_t;
begin
  return stream(v) % PERIOD;
end;

-- lane 1 lags lane 0 by its offset, or leads by 2*PERIOD minus it
function skew_within_limit() : boolean;
begin
  return lane_offset[1] <= SKEW_LIMIT | 2*PERIOD - lane_offset[1] <= SKEW_LIMIT;
end;

function lanes_ready() : boolean;
begin
  return forall v : lane_t do lane[v].lock = LOCKED end;
end;

function false_lock() : boolean;
begin
  return exists v : lane_t do lane[v].lock = LOCKED & lane[v].source = DATA end;
end;

function stored(v : lane_t) : 0..PAIR_WORDS*2+ENTRIES*2+2;
begin
  return lane[v].write_pairs.count + 2 * lane[v].memory_fill
    + (lane[v].read_pending ? 2 : 0) + lane[v].read_pairs.count;
end;

procedure words_push(var words : words_t; value : stream_t);
begin
  assert words.count < PAIR_WORDS "word pushed into full pair registers";
  words.word[words.count] := value;
  words.count := words.count + 1;
end;

function words_pop(var words : words_t) : stream_t;
var
  value : stream_t;
begin
  assert words.count > 0 "word popped from empty pair registers";
  value := words.word[0];
  for i : pair_slot_t do
    if i + 1 < words.count then
      words.word[i] := words.word[i+1];
    else
      undefine words.word[i];
    end;
  end;
  words.count := words.count - 1;
  return value;
end;

procedure clear_storage(v : lane_t);
begin
  undefine lane[v].group;
  lane[v].write_pairs.count := 0;
  undefine lane[v].write_pairs.word;
  undefine lane[v].memory;
  lane[v].write_pointer := 0;
  lane[v].read_pointer := 0;
  lane[v].memory_fill := 0;
  lane[v].read_pending := false;
  undefine lane[v].read_data;
  lane[v].read_pairs.count := 0;
  undefine lane[v].read_pairs.word;
end;

procedure drop_deskew();
begin
  released := false;
  undefine read_position;
  for v : lane_t do
    lane[v].writing := false;
    lane[v].seen := false;
    undefine lane[v].fill;
    clear_storage(v);
  end;
end;

-- pair registers, memory port and read prefetch, every cycle
procedure move_words(v : lane_t);
var
  read_request : boolean;
  write_request : boolean;
  grants : 0..2;
begin
  -- read data captured one cycle after the read
  if lane[v].read_pending then
    for i : 0..1 do
      words_push(lane[v].read_pairs, lane[v].read_data[i]);
    end;
    lane[v].read_pending := false;
    undefine lane[v].read_data;
  end;

  -- bypass while the memory is empty
  if lane[v].memory_fill = 0 then
    while lane[v].write_pairs.count > 0 & lane[v].read_pairs.count < PAIR_WORDS do
      words_push(lane[v].read_pairs, words_pop(lane[v].write_pairs));
    end;
  end;

  -- one port, read first while the prefetch has room for a pair
  read_request := lane[v].memory_fill > 0 & lane[v].read_pairs.count <= PAIR_WORDS - 2;
  write_request := lane[v].write_pairs.count >= 2 & lane[v].memory_fill < ENTRIES;
  grants := 0;

  if read_request then
    grants := grants + 1;
    lane[v].read_data := lane[v].memory[lane[v].read_pointer];
    undefine lane[v].memory[lane[v].read_pointer];
    lane[v].read_pointer := (lane[v].read_pointer + 1) % ENTRIES;
    lane[v].memory_fill := lane[v].memory_fill - 1;
    lane[v].read_pending := true;
  end;

  if write_request & !read_request then
    grants := grants + 1;
    for i : 0..1 do
      lane[v].memory[lane[v].write_pointer][i] := words_pop(lane[v].write_pairs);
    end;
    lane[v].write_pointer := (lane[v].write_pointer + 1) % ENTRIES;
    lane[v].memory_fill := lane[v].memory_fill + 1;
  end;

  assert grants <= 1 "two grants of the memory port in one cycle";
end;

ruleset offset : stream_t do
  startstate "reset"
  begin
    assume "physical skew below SKEW_MAX" offset <= SKEW_MAX | 2*PERIOD - offset <= SKEW_MAX;
    time := 0;
    lane_offset[0] := 0;
    lane_offset[1] := offset;
    searcher := LANES;
    for v : lane_t do
      lane[v].lock := UNLOCKED;
      undefine lane[v].words_left;
      undefine lane[v].boundary;
      undefine lane[v].source;
      lane[v].misses := 0;
      lane[v].overflow := false;
    end;
    drop_deskew();
    markers_since_armed := 0;
    missed_while_armed := false;
  end;
end;

-- one word or idle cycle, with its events: a marker whose common bytes fail,
-- a near match in data on the searched lane, and the outcome of a lane-number
-- check that ends in this word
ruleset valid : boolean; miss0 : boolean; miss1 : boolean; near_match : boolean; number : boolean do
  rule "cycle"
    (valid | !(miss0 | miss1 | near_match | !number))
    & (miss0 -> position(0) = 0)
    & (miss1 -> position(1) = 0)
    & (near_match -> exists v : lane_t do lane[v].lock = SEARCH & position(v) != 0 end)
    & (!number -> exists v : lane_t do lane[v].lock = CHECK & lane[v].words_left = 1 end)
    -- a second false lock while one is held is left out to keep the run short,
    -- since neither lane would ever write
    & !(number & false_lock() & exists v : lane_t do lane[v].lock = CHECK & lane[v].words_left = 1 & lane[v].source = DATA end)
  ==>
  var
    armed : boolean;
    marker : array [lane_t] of boolean;
    hit : array [lane_t] of boolean;
    missed : boolean;
    value : stream_t;
  begin
    armed := lanes_ready();
    missed := false;
    for v : lane_t do
      marker[v] := valid & position(v) = 0 & !(v = 0 ? miss0 : miss1);
      if valid & position(v) = 0 & !marker[v] then
        missed := true;
      end;

      -- hit flag only at the lane's own expected word
      hit[v] := false;
      if lane[v].lock = LOCKED then
        hit[v] := marker[v] & position(v) = lane[v].boundary;
      end;
    end;

    -- lock and alignment
    if valid then
      for v : lane_t do
        switch lane[v].lock
        case REFILL:
          -- blind while the searcher's window refills
          if lane[v].words_left = 1 then
            lane[v].lock := SEARCH;
            undefine lane[v].words_left;
          else
            lane[v].words_left := lane[v].words_left - 1;
          end;
        case SEARCH:
          if marker[v] then
            lane[v].lock := CHECK;
            lane[v].words_left := CHECK_WORDS;
            lane[v].boundary := 0;
            lane[v].source := MARKER;
          elsif near_match then
            lane[v].lock := CHECK;
            lane[v].words_left := CHECK_WORDS;
            lane[v].boundary := position(v);
            lane[v].source := DATA;
          end;
        case CHECK:
          -- a valid number on a near match is the rare false lock, and a
          -- true marker can fail the check when its lane bytes are hit
          if lane[v].words_left > 1 then
            lane[v].words_left := lane[v].words_left - 1;
          elsif number then
            lane[v].lock := LOCKED;
            undefine lane[v].words_left;
            searcher := LANES;
          else
            lane[v].lock := REFILL;
            lane[v].words_left := REFILL_WORDS;
            undefine lane[v].boundary;
            undefine lane[v].source;
          end;
        case LOCKED:
          -- a false lock sees no marker at its boundary, so it ends after
          -- LOSS_THRESHOLD markers
          if position(v) = lane[v].boundary then
            if hit[v] then
              lane[v].misses := 0;
            elsif lane[v].misses = LOSS_THRESHOLD-1 then
              lane[v].lock := UNLOCKED;
              undefine lane[v].boundary;
              undefine lane[v].source;
              lane[v].misses := 0;
            else
              lane[v].misses := lane[v].misses + 1;
            end;
          end;
        else
        end;
      end;
    end;

    -- deskew
    if !armed then
      drop_deskew();
      markers_since_armed := 0;
    else
      if valid & released then
        for v : lane_t do
          assert lane[v].read_pairs.count > 0 "read with no word in the prefetch";
          value := words_pop(lane[v].read_pairs);
          assert value = read_position "read word is not the next word of its lane";
        end;
        read_position := (read_position + 1) % (2*PERIOD);
      end;

      if valid & !released then
        for v : lane_t do
          if hit[v] then
            clear_storage(v);
            lane[v].fill := 0;
            lane[v].group := stream(v);
            lane[v].writing := true;
            lane[v].seen := true;
          elsif lane[v].writing & lane[v].fill = SKEW_LIMIT+1 then
            if forall u : lane_t do lane[u].seen end then
              lane[v].overflow := true;
            end;
            lane[v].writing := false;
            clear_storage(v);
            undefine lane[v].fill;
          end;
        end;

        -- model only: groups since arming with no missed marker and no false lock
        if missed then
          markers_since_armed := 0;
          missed_while_armed := true;
        elsif false_lock() then
          markers_since_armed := 0;
        elsif marker[0] & markers_since_armed < MARKERS_TO_RELEASE then
          markers_since_armed := markers_since_armed + 1;
        end;
      end;

      if valid then
        for v : lane_t do
          if lane[v].writing | released then
            assert stored(v) < PAIR_WORDS*2+ENTRIES*2+2 "lane storage full";
            assert lane[v].write_pairs.count < PAIR_WORDS "word lost at the pair registers";
            words_push(lane[v].write_pairs, stream(v));
            if !released then
              lane[v].fill := lane[v].fill + 1;
            end;
          end;
        end;
      end;

      if valid & !released & forall v : lane_t do lane[v].writing end then
        assert lane[0].group = lane[1].group "lanes released on different marker groups";
        released := true;
        read_position := lane[0].group;
        for v : lane_t do
          undefine lane[v].fill;
          lane[v].writing := false;
        end;
      end;

      for v : lane_t do
        move_words(v);
      end;
    end;

    -- a free searcher takes the lowest unlocked lane, in the cycle of a lock too
    if searcher = LANES then
      for v : lane_t do
        if searcher = LANES & lane[v].lock = UNLOCKED then
          searcher := v;
          lane[v].lock := REFILL;
          lane[v].words_left := START_WORDS;
        end;
      end;
    end;

    if valid then
      time := (time + 1) % (2*PERIOD);
    end;
  end;
end;

-- ownership

invariant "one searcher per lane"
  forall v : lane_t do
    (lane[v].lock = REFILL | lane[v].lock = SEARCH | lane[v].lock = CHECK) = (searcher = v)
  end;

invariant "boundary held only by committed lanes"
  forall v : lane_t do
    isundefined(lane[v].boundary) = (lane[v].lock = UNLOCKED | lane[v].lock = REFILL | lane[v].lock = SEARCH)
    & isundefined(lane[v].source) = isundefined(lane[v].boundary)
    & isundefined(lane[v].words_left) = !(lane[v].lock = REFILL | lane[v].lock = CHECK)
  end;

invariant "true locks have the true boundary"
  forall v : lane_t do
    (lane[v].lock = LOCKED & lane[v].source = MARKER) -> lane[v].boundary = 0
  end;

invariant "a false lock never writes or releases"
  forall v : lane_t do
    (lane[v].lock = LOCKED & lane[v].source = DATA) -> (!lane[v].writing & !released)
  end;

invariant "writes start at true markers"
  forall v : lane_t do
    lane[v].writing -> lane[v].group % PERIOD = 0
  end;

-- data and order

invariant "prefetch words in order"
  forall v : lane_t do
    forall i : pair_slot_t do
      (i > 0 & i < lane[v].read_pairs.count)
        -> lane[v].read_pairs.word[i] = (lane[v].read_pairs.word[i-1] + 1) % (2*PERIOD)
    end
  end;

invariant "lockstep heads"
  released -> forall v : lane_t do
    lane[v].read_pairs.count > 0 -> lane[v].read_pairs.word[0] = read_position
  end;

invariant "fill held only while writing"
  forall v : lane_t do
    lane[v].writing -> stored(v) = lane[v].fill
  end;

invariant "nothing stored while idle"
  forall v : lane_t do
    (!lane[v].writing & !released) -> stored(v) = 0
  end;

invariant "no overflow within the skew limit"
  (skew_within_limit() & !missed_while_armed) -> forall v : lane_t do !lane[v].overflow end;

-- deadlock

invariant "release by the second marker"
  (skew_within_limit() & markers_since_armed = MARKERS_TO_RELEASE) -> released;

liveness "release reachable"
  released | !skew_within_limit();

-- coverage

cover "memory full"
  exists v : lane_t do lane[v].memory_fill = ENTRIES end;

cover "released at the skew limit"
  released & exists v : lane_t do stored(v) = SKEW_LIMIT + 1 end;

cover "read in flight after release"
  released & exists v : lane_t do lane[v].read_pending end;

cover "overflow"
  exists v : lane_t do lane[v].overflow end;

cover "marker hidden by a near match"
  exists v : lane_t do
    lane[v].lock = CHECK & lane[v].source = DATA & position(v) = 0
  end;

cover "false lock with deskew armed"
  lanes_ready() & false_lock();
