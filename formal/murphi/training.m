const
  LANES : 2;
  PRESETS : 3;
  WORST : 2;
  CHANNEL_DEPTH : 2;
  ERROR_MAX : 3;
  RESET_MAX : 2;

type
  lane_t : 0..LANES-1;
  preset_t : 0..PRESETS-1;
  score_t : 0..WORST;
  slot_t : 0..CHANNEL_DEPTH-1;
  fill_t : 0..CHANNEL_DEPTH;

  phase_t : enum { IDLE, DRAIN, TRIAL_ACK, SETTLE, WINDOW, FINAL_ACK, DONE };

  -- stale is a model field only: the status does not answer the request waiting now
  message_t : record
    preset : preset_t;
    stale : boolean;
    copied : boolean;
  end;

  channel_t : record
    fill : fill_t;
    entry : array [slot_t] of message_t;
  end;

  pending_t : record
    valid : boolean;
    preset : preset_t;
    stale : boolean;
  end;

var
  -- sequencer
  in_reset : boolean;
  phase : phase_t;
  trial : preset_t;
  request_valid : boolean;
  request_lane : lane_t;
  request_preset : preset_t;
  waiting : array [lane_t] of boolean;
  wait_preset : array [lane_t] of preset_t;
  best_preset : array [lane_t] of preset_t;
  best_score : array [lane_t] of score_t;
  final_timeout : boolean;
  protocol_errors : 0..ERROR_MAX;
  protocol_error : boolean;

  -- link partner and status path
  partner : array [lane_t] of pending_t;
  channel : array [lane_t] of channel_t;

  -- environment
  link_up : boolean;

  -- model only
  scores : array [lane_t] of array [preset_t] of score_t;
  resets : 0..RESET_MAX;

function expected_best(lane : lane_t) : preset_t;
var
  best : preset_t;
begin
  best := 0;
  for p : preset_t do
    if scores[lane][p] < scores[lane][best] then
      best := p;
    end;
  end;
  return best;
end;

procedure mark_stale(lane : lane_t);
begin
  if partner[lane].valid then
    partner[lane].stale := true;
  end;
  for i : slot_t do
    if i < channel[lane].fill then
      channel[lane].entry[i].stale := true;
    end;
  end;
end;

procedure clear_sequencer();
begin
  phase := IDLE;
  undefine trial;
  request_valid := false;
  undefine request_lane;
  undefine request_preset;
  for l : lane_t do
    if waiting[l] then
      mark_stale(l);
    end;
    waiting[l] := false;
    undefine wait_preset[l];
    undefine best_preset[l];
    undefine best_score[l];
    undefine scores[l];
  end;
  final_timeout := false;
end;

procedure issue(lane : lane_t; preset : preset_t);
begin
  request_valid := true;
  request_lane := lane;
  request_preset := preset;
end;

procedure start_final();
begin
  for l : lane_t do
    assert best_preset[l] = expected_best(l) "final request is not the best preset";
  end;
  phase := FINAL_ACK;
  issue(0, best_preset[0]);
end;

-- a failed trial scores worst on both lanes
procedure end_trial(failed : boolean; score0 : score_t; score1 : score_t);
var
  score : score_t;
begin
  for l : lane_t do
    if failed then
      score := WORST;
    elsif l = 0 then
      score := score0;
    else
      score := score1;
    end;
    scores[l][trial] := score;
    if score < best_score[l] then
      best_score[l] := score;
      best_preset[l] := trial;
    end;
  end;

  if trial = PRESETS-1 then
    undefine trial;
    if failed & phase = TRIAL_ACK then
      phase := DRAIN;
    else
      start_final();
    end;
  else
    trial := trial + 1;
    if failed & phase = TRIAL_ACK then
      phase := DRAIN;
    else
      phase := TRIAL_ACK;
      issue(0, trial);
    end;
  end;
end;

procedure count_error();
var
  before : 0..ERROR_MAX;
begin
  before := protocol_errors;
  if protocol_errors < ERROR_MAX then
    protocol_errors := protocol_errors + 1;
  end;
  protocol_error := true;
  assert protocol_errors > before | before = ERROR_MAX "unexpected status not counted";
end;

startstate "reset"
begin
  in_reset := true;
  undefine trial;
  phase := IDLE;
  request_valid := false;
  undefine request_lane;
  undefine request_preset;
  for l : lane_t do
    waiting[l] := false;
    undefine wait_preset[l];
    undefine best_preset[l];
    undefine best_score[l];
    undefine scores[l];
    partner[l].valid := false;
    undefine partner[l].preset;
    undefine partner[l].stale;
    channel[l].fill := 0;
    undefine channel[l].entry;
  end;
  final_timeout := false;
  protocol_errors := 0;
  protocol_error := false;
  link_up := false;
  resets := 0;
end;

-- core reset

rule "core reset asserted"
  !in_reset & resets < RESET_MAX
==>
begin
  in_reset := true;
  resets := resets + 1;
  clear_sequencer();
  protocol_errors := 0;
  protocol_error := false;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- sequencer

rule "train start"
  !in_reset & (phase = IDLE | phase = DONE)
==>
begin
  phase := DRAIN;
  trial := 0;
  final_timeout := false;
  for l : lane_t do
    best_preset[l] := 0;
    best_score[l] := WORST;
    undefine scores[l];
  end;
end;

-- the drain lasts two timeouts, and the partner's late statuses (copies
-- included) arrive within it, so it ends only with nothing owed by the partner
rule "drain ends"
  !in_reset & phase = DRAIN
  & forall l : lane_t do !partner[l].valid & channel[l].fill = 0 end
==>
begin
  if isundefined(trial) then
    start_final();
  else
    phase := TRIAL_ACK;
    issue(0, trial);
  end;
end;

ruleset l : lane_t do
  rule "request accepted"
    !in_reset & request_valid & request_lane = l
  ==>
  begin
    assert !partner[l].valid & channel[l].fill = 0 "second request outstanding on a lane";
    partner[l].valid := true;
    partner[l].preset := request_preset;
    partner[l].stale := false;
    waiting[l] := true;
    wait_preset[l] := request_preset;

    if l = 0 then
      if phase = FINAL_ACK then
        issue(1, best_preset[1]);
      else
        issue(1, request_preset);
      end;
    else
      request_valid := false;
      undefine request_lane;
      undefine request_preset;
    end;
  end;
end;

rule "acknowledgement timeout"
  !in_reset & (phase = TRIAL_ACK | phase = FINAL_ACK)
==>
begin
  request_valid := false;
  undefine request_lane;
  undefine request_preset;
  for l : lane_t do
    if waiting[l] then
      mark_stale(l);
    end;
    waiting[l] := false;
    undefine wait_preset[l];
  end;

  if phase = FINAL_ACK then
    final_timeout := true;
    phase := DONE;
    undefine best_score;
  else
    end_trial(true, WORST, WORST);
  end;
end;

rule "settle ends"
  !in_reset & phase = SETTLE
==>
begin
  phase := WINDOW;
  if !link_up then
    end_trial(true, WORST, WORST);
  end;
end;

ruleset score0 : 0..WORST-1; score1 : 0..WORST-1 do
  rule "window ends"
    !in_reset & phase = WINDOW & link_up
  ==>
  begin
    end_trial(false, score0, score1);
  end;
end;

rule "window timeout"
  !in_reset & phase = WINDOW
==>
begin
  end_trial(true, WORST, WORST);
end;

-- link, from deskew

rule "link falls"
  link_up
==>
begin
  link_up := false;
  if !in_reset & phase = WINDOW then
    end_trial(true, WORST, WORST);
  end;
end;

rule "link rises"
  !link_up
==>
begin
  link_up := true;
end;

-- link partner

ruleset l : lane_t do
  rule "partner answers"
    partner[l].valid & channel[l].fill < CHANNEL_DEPTH
  ==>
  begin
    channel[l].entry[channel[l].fill].preset := partner[l].preset;
    channel[l].entry[channel[l].fill].stale := partner[l].stale;
    channel[l].entry[channel[l].fill].copied := false;
    channel[l].fill := channel[l].fill + 1;
    partner[l].valid := false;
    undefine partner[l].preset;
    undefine partner[l].stale;
  end;

  rule "partner loses request"
    partner[l].valid
  ==>
  begin
    partner[l].valid := false;
    undefine partner[l].preset;
    undefine partner[l].stale;
  end;
end;

-- copies only of statuses whose request timed out
ruleset l : lane_t; i : slot_t do
  rule "partner repeats late status"
    i < channel[l].fill & channel[l].fill < CHANNEL_DEPTH
    & channel[l].entry[i].stale & !channel[l].entry[i].copied
  ==>
  begin
    channel[l].entry[i].copied := true;
    channel[l].entry[channel[l].fill] := channel[l].entry[i];
    channel[l].fill := channel[l].fill + 1;
  end;
end;

-- status arrival, in order on each lane, no backpressure

ruleset l : lane_t do
  rule "status arrives"
    channel[l].fill > 0
  ==>
  var
    message : message_t;
  begin
    message := channel[l].entry[0];
    for i : slot_t do
      if i < CHANNEL_DEPTH-1 then
        channel[l].entry[i] := channel[l].entry[i+1];
      end;
    end;
    undefine channel[l].entry[CHANNEL_DEPTH-1];
    channel[l].fill := channel[l].fill - 1;

    if in_reset then
      -- ignored and not counted
    elsif waiting[l] & wait_preset[l] = message.preset then
      assert !message.stale "status matched to a request it does not answer";
      waiting[l] := false;
      undefine wait_preset[l];
      mark_stale(l);

      if !request_valid & !waiting[0] & !waiting[1] then
        if phase = FINAL_ACK then
          phase := DONE;
          undefine best_score;
        else
          phase := SETTLE;
        end;
      end;
    else
      count_error();
    end;
  end;
end;

-- properties

invariant "one request at the partner per lane"
  forall l : lane_t do
    partner[l].valid -> (waiting[l] | partner[l].stale)
  end;

invariant "waiting lane has a preset"
  forall l : lane_t do
    waiting[l] -> !isundefined(wait_preset[l])
  end;

invariant "waiting only while a request is owed"
  forall l : lane_t do
    waiting[l] -> (phase = TRIAL_ACK | phase = FINAL_ACK)
  end;

invariant "request valid only in acknowledgement phases"
  request_valid -> (phase = TRIAL_ACK | phase = FINAL_ACK)
    & !waiting[request_lane] & !in_reset;

invariant "trial requests carry the trial preset"
  (phase = TRIAL_ACK & request_valid) -> request_preset = trial;

invariant "nothing requested in reset"
  in_reset -> (!request_valid & phase = IDLE);

invariant "waiting status is for a live request"
  forall l : lane_t do
    waiting[l] -> ((partner[l].valid & !partner[l].stale & partner[l].preset = wait_preset[l])
      | exists i : slot_t do i < channel[l].fill & !channel[l].entry[i].stale end
      | (!partner[l].valid & channel[l].fill = 0))
  end;

liveness "training finishes"
  phase = DONE;

-- coverage

cover "unexpected status counted"
  protocol_errors > 0;

cover "late status copied"
  exists l : lane_t do exists i : slot_t do
    i < channel[l].fill & channel[l].entry[i].copied
  end end;

cover "final request after every trial failed"
  phase = FINAL_ACK & forall l : lane_t do forall p : preset_t do scores[l][p] = WORST end end;

cover "lanes with different best presets"
  phase = FINAL_ACK & best_preset[0] != best_preset[1];

cover "done after a final timeout"
  phase = DONE & final_timeout;

cover "window started with the link down"
  phase = SETTLE & !link_up;

cover "done"
  phase = DONE & !final_timeout;
