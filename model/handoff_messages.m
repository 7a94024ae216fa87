-- tap handoff between rxeq and the far end, one message word at a time

const
  VERSIONS: 8;
  WINDOW: 7;
  LAST_WORD: 8;
  CHANNEL_DEPTH: 1;
  PROFILES: 2;
  MAX_PROFILE_CHANGES: 7;
  MAX_ENTRIES: 2;
  MAX_RESETS: 1;
  RESET_PROFILE_CHANGES: 2;
  RESET_ENTRIES: 1;
  MAX_CONTENT: 13;
  STARTUP_HEADERS: 4;
  APPLY_HEADERS: 4;

type
  version_t: 0..VERSIONS-1;
  word_index_t: 0..LAST_WORD;
  profile_t: 0..PROFILES-1;
  phase_t: enum {WAIT, STARTING, ADAPTING};

  -- content 0 is whatever the far end holds from before the first core reset,
  -- every issue after that gets the next number, and the later core reset
  -- renumbers what is left in their order
  content_t: 0..MAX_CONTENT;

  word_t: record
    index: word_index_t;
    version: version_t;
    content: content_t;
    last: boolean;
    zero: boolean;
  end;

var
  -- block
  phase: phase_t;
  wait_done: boolean;
  headers_counted: 0..STARTUP_HEADERS-1;
  newest: version_t;
  newest_content: content_t;
  applied: version_t;
  header_profile: profile_t;
  written: array [version_t] of boolean;
  store: array [version_t] of content_t;
  entry_since_issue: boolean;

  -- send buffer and output register
  buffer: content_t;
  buffer_version: version_t;
  holding: content_t;
  in_flight: boolean;
  next_word: word_index_t;
  cut: boolean;
  queued: boolean;
  offered: boolean;
  offer: word_t;

  channel: array [0..CHANNEL_DEPTH-1] of word_t;
  channel_count: 0..CHANNEL_DEPTH;
  old_words: 0..CHANNEL_DEPTH;

  -- far end
  far_count: 0..LAST_WORD+1;
  far_version: version_t;
  far_content: content_t;
  far_good: boolean;
  far_newest_valid: boolean;
  far_newest_version: version_t;
  far_newest_content: content_t;
  far_held: boolean;
  far_held_headers: 0..APPLY_HEADERS-1;
  far_applied_version: version_t;
  far_applied_content: content_t;
  far_profile: profile_t;

  -- event bounds
  next_content: content_t;
  profile_changes: 0..MAX_PROFILE_CHANGES;
  entries: 0..MAX_ENTRIES;
  resets: 0..MAX_RESETS;
  window_full_seen: boolean;

function unconfirmed(v: version_t): 0..VERSIONS-1;
begin
  return (newest + VERSIONS - v) % VERSIONS;
end;

procedure resend();
begin
  if !queued & !in_flight then
    queued := true;
  end;
end;

procedure issue();
begin
  assert next_content < MAX_CONTENT "content numbering exhausted";
  newest := (newest + 1) % VERSIONS;
  assert newest != applied "new version overwrites the header's version";
  assert newest != far_applied_version "new version overwrites the far end's set";

  -- port A
  next_content := next_content + 1;
  newest_content := next_content;
  store[newest] := newest_content;
  written[newest] := true;
  entry_since_issue := false;

  -- cut and refill
  -- the holding register takes b_8 only from a buffer that still holds the
  -- message in flight, a second issue during a cut must leave it alone
  if in_flight & !cut then
    holding := buffer;
    cut := true;
  end;
  buffer := newest_content;
  buffer_version := newest;
  queued := true;
end;

procedure receive_header(version: version_t; profile: profile_t);
var profile_change: boolean;
var adapting: boolean;
var issued: boolean;
begin
  -- headers count towards the start-up issue from the end of the wait on
  if phase = WAIT then
    applied := version;
    header_profile := profile;
    if wait_done then
      if headers_counted = STARTUP_HEADERS - 1 then
        newest := version;
        phase := STARTING;
        wait_done := false;
        headers_counted := 0;
        undefine far_held_headers;
        issue();
      else
        headers_counted := headers_counted + 1;
      end;
    end;
    return;
  end;

  -- in STARTING only the start-up set has been issued since the reset
  if phase = STARTING & version = newest & far_applied_content != newest_content then
    error "start-up set confirmed by a set from before the reset";
  end;

  -- the far end reports only the applied version or one issued after it
  if unconfirmed(version) > unconfirmed(applied) then
    error "header reports a version outside the window";
  end;
  if written[version] & store[version] != far_applied_content then
    error "far end applies a set that differs from the stored version";
  end;

  profile_change := profile != header_profile;
  applied := version;
  header_profile := profile;
  adapting := phase = ADAPTING;
  if phase = STARTING & version = newest then
    phase := ADAPTING;
  end;

  -- issue rules, none in STARTING, not even by the confirming header
  issued := false;
  if adapting & profile_change then
    if unconfirmed(version) < WINDOW then
      issue();
      issued := true;
    else
      window_full_seen := true;
    end;
  end;
  if adapting & !issued & version = newest & entry_since_issue then
    issue();
    issued := true;
  end;
  if !issued & version != newest then
    resend();
  end;
end;

procedure clear_offer();
begin
  offered := false;
  undefine offer;
end;

procedure far_end_receive(w: word_t);
var position: 0..LAST_WORD+1;
begin
  position := far_count;
  if position = 0 then
    far_version := w.version;
    far_content := w.content;
    far_good := w.index = 0 & !w.zero;
  elsif position <= LAST_WORD then
    far_good := far_good & !w.zero & w.index = position & w.content = far_content;
  end;

  if w.last then
    if position = LAST_WORD then
      if !far_good then
        error "far end keeps a corrupt message";
      end;
      if far_newest_valid & far_content < far_newest_content then
        error "far end receives versions out of order";
      end;
      far_newest_valid := true;
      far_newest_version := far_version;
      far_newest_content := far_content;

      -- the bound runs from the oldest set held and not yet applied, and a
      -- re-send of the applied set is nothing new to hold
      if far_content = far_applied_content then
        far_held := false;
        undefine far_held_headers;
      elsif !far_held then
        far_held := true;
        if phase = WAIT then
          far_held_headers := 0;
        end;
      end;
    end;
    far_count := 0;
    undefine far_version;
    undefine far_content;
    undefine far_good;
  elsif position < LAST_WORD + 1 then
    far_count := position + 1;
  end;
end;

-- contents that the far end or the channel still hold
function content_live(c: content_t): boolean;
begin
  return c = far_applied_content | c = far_newest_content
    | (far_count > 0 & c = far_content)
    | (channel_count > 0 & !channel[0].zero & c = channel[0].content);
end;

function content_rank(c: content_t): content_t;
var rank: content_t;
begin
  rank := 0;
  for d: content_t do
    if d < c & content_live(d) then
      rank := rank + 1;
    end;
  end;
  return rank;
end;

-- Contents are renumbered in their order at the core reset, so that states
-- that differ only in the numbering before it are one state.
procedure renumber_contents();
var top: content_t;
var applied_rank: content_t;
var newest_rank: content_t;
var partial_rank: content_t;
var channel_rank: content_t;
begin
  top := 0;
  for d: content_t do
    if content_live(d) then
      top := content_rank(d);
    end;
  end;
  applied_rank := content_rank(far_applied_content);
  newest_rank := content_rank(far_newest_content);
  if far_count > 0 then
    partial_rank := content_rank(far_content);
  end;
  if channel_count > 0 & !channel[0].zero then
    channel_rank := content_rank(channel[0].content);
  end;

  far_applied_content := applied_rank;
  far_newest_content := newest_rank;
  if far_count > 0 then
    far_content := partial_rank;
  end;
  if channel_count > 0 & !channel[0].zero then
    channel[0].content := channel_rank;
  end;
  next_content := top;
end;

-- start after a core reset, far end in any state

-- versions are numbered relative to the far end's set, so that set is version 0
ruleset start_partial: 0..LAST_WORD; start_newest: version_t do
startstate "core reset released"
begin
  phase := WAIT;
  wait_done := false;
  headers_counted := 0;
  undefine newest;
  undefine newest_content;
  undefine applied;
  header_profile := 0;
  for v: version_t do
    written[v] := false;
    undefine store[v];
  end;
  entry_since_issue := false;

  undefine buffer;
  undefine buffer_version;
  undefine holding;
  in_flight := false;
  undefine next_word;
  cut := false;
  queued := false;
  offered := false;
  undefine offer;
  undefine channel;
  channel_count := 0;
  old_words := 0;

  -- a message cut short by the reset may sit half received
  far_count := start_partial;
  if start_partial = 0 then
    undefine far_version;
    undefine far_content;
    undefine far_good;
  else
    far_version := start_newest;
    far_content := 0;
    far_good := true;
  end;
  far_newest_valid := true;
  far_newest_version := start_newest;
  far_newest_content := 0;
  far_held := start_newest != 0;
  if far_held then
    far_held_headers := 0;
  else
    undefine far_held_headers;
  end;
  far_applied_version := 0;
  far_applied_content := 0;
  far_profile := 0;

  next_content := 0;
  profile_changes := 0;
  entries := 0;
  resets := 0;
  window_full_seen := false;
end;
end;

-- block

rule "offer word"
  !offered & (in_flight | queued)
==>
begin
  if !in_flight then
    queued := false;
    in_flight := true;
    next_word := 0;
  end;

  offered := true;
  offer.index := next_word;
  if cut then
    if next_word = LAST_WORD then
      offer.version := buffer_version;
      offer.content := holding;
      offer.zero := false;
    else
      offer.version := 0;
      offer.content := 0;
      offer.zero := true;
    end;
    offer.last := true;
    in_flight := false;
    cut := false;
    undefine holding;
  else
    offer.version := buffer_version;
    offer.content := buffer;
    offer.zero := false;
    offer.last := next_word = LAST_WORD;
    if next_word = LAST_WORD then
      in_flight := false;
    end;
  end;

  if in_flight then
    next_word := next_word + 1;
  else
    undefine next_word;
  end;
end;

rule "word accepted"
  offered & channel_count < CHANNEL_DEPTH
==>
begin
  channel[channel_count] := offer;
  channel_count := channel_count + 1;
  clear_offer();
end;

rule "history entry"
  phase = ADAPTING & entries < MAX_ENTRIES
==>
begin
  entries := entries + 1;
  entry_since_issue := true;
  if applied = newest then
    issue();
  end;
end;

-- Every word taken before the reset reaches the far end within the wait, so
-- the wait can end only once none is left in the channel.
rule "start-up wait ends"
  phase = WAIT & !wait_done & old_words = 0
==>
begin
  wait_done := true;
end;

-- The words in the channel were taken before the reset. A set that the far
-- end holds counts as received just before it, which gives the far end the
-- most time. To keep the state count within the time-out, the run after
-- this reset is held to RESET_PROFILE_CHANGES profile changes and
-- RESET_ENTRIES history entries, and the flag of the window cover is
-- cleared. The start state already covers a whole run from a reset.
rule "core reset"
  resets < MAX_RESETS & phase != WAIT
==>
begin
  resets := resets + 1;
  old_words := channel_count;
  if far_held then
    far_held_headers := 0;
  end;
  phase := WAIT;
  wait_done := false;
  headers_counted := 0;
  undefine newest;
  undefine newest_content;
  undefine applied;
  header_profile := 0;
  for v: version_t do
    written[v] := false;
    undefine store[v];
  end;
  entry_since_issue := false;
  undefine buffer;
  undefine buffer_version;
  undefine holding;
  in_flight := false;
  undefine next_word;
  cut := false;
  queued := false;
  clear_offer();
  renumber_contents();
  window_full_seen := false;
  if profile_changes < MAX_PROFILE_CHANGES - RESET_PROFILE_CHANGES then
    profile_changes := MAX_PROFILE_CHANGES - RESET_PROFILE_CHANGES;
  end;
  if entries < MAX_ENTRIES - RESET_ENTRIES then
    entries := MAX_ENTRIES - RESET_ENTRIES;
  end;
end;

-- far end

rule "far end takes word"
  channel_count > 0
==>
var w: word_t;
begin
  w := channel[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel_count then
      channel[i] := channel[i+1];
    end;
  end;
  undefine channel[channel_count-1];
  channel_count := channel_count - 1;
  if old_words > 0 then
    old_words := old_words - 1;
  end;
  far_end_receive(w);
end;

-- A held set is applied from this header's frame on, or from a later one. The
-- far end applies its newest whole message, so an older one held is passed
-- over. A set held in the start-up wait is applied by the APPLY_HEADERS-th
-- header after it was received whole, the bound on which the start-up rests.
-- Elsewhere the far end may hold a set for any number of headers, which
-- admits more far ends than the interface does.
ruleset profile: profile_t; apply: boolean do
rule "far end sends header"
  (profile = far_profile | profile_changes < MAX_PROFILE_CHANGES)
  & (apply -> far_held)
  & (far_held & phase = WAIT -> apply | far_held_headers < APPLY_HEADERS - 1)
==>
begin
  if profile != far_profile then
    profile_changes := profile_changes + 1;
    far_profile := profile;
  end;

  if apply then
    if far_applied_content > far_newest_content then
      error "far end applies versions out of order";
    end;
    far_applied_version := far_newest_version;
    far_applied_content := far_newest_content;
    far_held := false;
    undefine far_held_headers;
  elsif far_held & phase = WAIT then
    far_held_headers := far_held_headers + 1;
  end;

  receive_header(far_applied_version, profile);
end;
end;

invariant "far end set matches the stored version"
  phase = WAIT | !written[far_applied_version] | far_applied_version != applied
  | store[far_applied_version] = far_applied_content;

invariant "replica set equals the far end's while adapting"
  phase != ADAPTING
  | (applied = far_applied_version & written[applied] & store[applied] = far_applied_content);

invariant "window holds at most seven versions"
  phase = WAIT | unconfirmed(applied) <= WINDOW;

liveness "far end applies the newest version"
  phase != WAIT & far_applied_content = newest_content;

liveness "adaptation starts"
  phase = ADAPTING;

cover "profile change refused with the window full"
  window_full_seen;

cover "cut closes on the ninth word from the holding register"
  offered & offer.last & !offer.zero & offer.index = LAST_WORD & offer.content != buffer;

cover "cut closes with a zero word"
  offered & offer.last & offer.zero;

cover "every version written since the reset"
  forall v: version_t do written[v] end;

cover "core reset with a message half received"
  phase = WAIT & resets = MAX_RESETS & far_count > 0;

cover "core reset with a word in the channel"
  phase = WAIT & old_words > 0;

cover "start-up wait ends with a set from before the reset held"
  phase = WAIT & wait_done & far_held;

cover "set held whole through the last header of the bound"
  phase = WAIT & far_held & far_held_headers = APPLY_HEADERS - 1;
