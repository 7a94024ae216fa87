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
  MAX_CONTENT: 13;

type
  version_t: 0..VERSIONS-1;
  word_index_t: 0..LAST_WORD;
  profile_t: 0..PROFILES-1;
  phase_t: enum {WAIT, STARTING, ADAPTING};

  -- content 0 is whatever the far end holds from before the first core reset,
  -- every issue after that gets the next number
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
  headers_seen: 0..2;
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

  -- far end
  far_count: 0..LAST_WORD+1;
  far_version: version_t;
  far_content: content_t;
  far_good: boolean;
  far_newest_valid: boolean;
  far_newest_version: version_t;
  far_newest_content: content_t;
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
var issued: boolean;
begin
  if phase = WAIT then
    headers_seen := headers_seen + 1;
    applied := version;
    header_profile := profile;
    if headers_seen = 2 then
      newest := version;
      phase := STARTING;
      issue();
    end;
    return;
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
  if phase = STARTING & written[version] then
    phase := ADAPTING;
  end;

  -- issue rules, none before the far end has kept a message since the reset
  issued := false;
  if phase = ADAPTING & profile_change then
    if unconfirmed(version) < WINDOW then
      issue();
      issued := true;
    else
      window_full_seen := true;
    end;
  end;
  if phase = ADAPTING & !issued & version = newest & entry_since_issue then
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
    end;
    far_count := 0;
    undefine far_version;
    undefine far_content;
    undefine far_good;
  elsif position < LAST_WORD + 1 then
    far_count := position + 1;
  end;
end;

-- start after a core reset, far end in any state

-- versions are numbered relative to the far end's set, so that set is version 0
ruleset start_partial: 0..LAST_WORD; start_newest: version_t do
startstate "core reset released"
begin
  phase := WAIT;
  headers_seen := 0;
  undefine newest;
  undefine newest_content;
  undefine applied;
  header_profile := 0;
  for v: version_t do
    written[v] := false;
    store[v] := 0;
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

rule "core reset"
  resets < MAX_RESETS & channel_count = 0 & phase != WAIT
==>
begin
  resets := resets + 1;
  phase := WAIT;
  headers_seen := 0;
  undefine newest;
  undefine newest_content;
  undefine applied;
  header_profile := 0;
  for v: version_t do
    written[v] := false;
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
  far_end_receive(w);
end;

ruleset profile: profile_t do
rule "far end sends header"
  profile = far_profile | profile_changes < MAX_PROFILE_CHANGES
==>
begin
  if profile != far_profile then
    profile_changes := profile_changes + 1;
    far_profile := profile;
  end;

  -- the newest whole message applies from this frame on
  if far_applied_content > far_newest_content then
    error "far end applies versions out of order";
  end;
  far_applied_version := far_newest_version;
  far_applied_content := far_newest_content;

  receive_header(far_applied_version, profile);
end;
end;

invariant "far end set matches the stored version"
  phase = WAIT | !written[far_applied_version] | far_applied_version != applied
  | store[far_applied_version] = far_applied_content;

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
