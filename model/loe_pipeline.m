const
  TRANSACTIONS: 2;
  BLOCKS: 3;
  LINES: 1;
  ENTRIES: 4;
  FIFO_DEPTH: 2;
  DRAIN_DEPTH: 2;
  STAGING_BLOCKS: 3;
  BUFFER_DEPTH: 1;
  BANKS: 2;
  BANK_WORDS: 2;
  WORDS: BANKS * BANK_WORDS;
  WALK_DEPTH: 1;
  GENERATIONS: 16;
  STORES_PER_TRANSACTION: 3;
  STORES: 3;
  VERSIONS: STORES;
  AWAIT_DEPTH: FIFO_DEPTH + 2;
  RECENT_DEPTH: FIFO_DEPTH + 1;

type
  Transaction: 0..TRANSACTIONS-1;
  BlockTag: 0..BLOCKS-1;
  BlockCount: 0..BLOCKS;
  LineIndex: 0..LINES-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  StagingIndex: 0..STAGING_BLOCKS-1;
  StagingCount: 0..STAGING_BLOCKS;
  BankIndex: 0..BANKS-1;
  WordRow: 0..BANK_WORDS-1;
  WordCount: 0..WORDS;
  Generation: 0..GENERATIONS-1;
  StoreIndex: 0..STORES_PER_TRANSACTION-1;
  StoreCount: 0..STORES_PER_TRANSACTION;
  SentCount: 0..STORES;
  Version: 0..VERSIONS;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  DrainIndex: 0..DRAIN_DEPTH-1;
  DrainCount: 0..DRAIN_DEPTH;
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  JobIndex: 0..WALK_DEPTH-1;
  JobCount: 0..WALK_DEPTH;
  AwaitIndex: 0..AWAIT_DEPTH-1;
  AwaitCount: 0..AWAIT_DEPTH;
  AheadCount: 0..RECENT_DEPTH;
  RecentIndex: 0..RECENT_DEPTH-1;

  Kind: enum {Log, Data, Commit};
  Outcome: enum {Hold, Coalesce, Allocate};
  CacheStatus: enum {Unused, Waiting, Held, Done};
  Fate: enum {Unaccepted, Accepted, Written};
  WalkPhase: enum {Start, Read, Retry};

  StoreRef: record
    txid: Transaction;
    index: StoreIndex;
  end;

  StoreSet: array [Transaction] of array [StoreIndex] of boolean;
  EntrySet: array [EntryIndex] of boolean;
  LineSet: array [LineIndex] of boolean;

  -- a copy is one allocation of a window entry, named by entry and generation
  CopyName: record
    entry: EntryIndex;
    generation: Generation;
  end;

  -- before, copy and stale are kept for the checks only. A store carries the line outside
  -- its enables as the cache saw it accepted at the edge that began the cycle after the
  -- store before it was sent, and stale marks a store to the line accepted since then.
  Store: record
    kind: Kind;
    block: BlockTag;
    line: LineIndex;
    version: Version;
    stale: boolean;
    status: CacheStatus;
    fate: Fate;
    before: StoreSet;
    copy: CopyName;
  end;

  RecentStore: record
    accepted: boolean;
    block: BlockTag;
    line: LineIndex;
  end;

  ChainRecord: record
    entry: EntryIndex;
    generation: Generation;
  end;

  WordAddress: record
    bank: BankIndex;
    row: WordRow;
  end;

  Word: record
    first: ChainRecord;
    second: ChainRecord;
    linkValid: boolean;
    link: WordAddress;
  end;

  TableRow: record
    lastWord: WordAddress;
    wordCount: WordCount;
    unpairedValid: boolean;
    unpaired: ChainRecord;
  end;

  Job: record
    releaseOnly: boolean;
    entry: EntryIndex;
    lastWord: WordAddress;
    wordCount: WordCount;
    unpairedValid: boolean;
    unpaired: ChainRecord;
  end;

  WindowEntry: record
    valid: boolean;
    tag: BlockTag;
    kind: Kind;
    txid: Transaction;
    block: StagingIndex;
    mask: LineSet;
    schedulable: boolean;
    eligible: boolean;
    eligibleEarlier: boolean;
    fallen: boolean;
    closed: boolean;
    dependencies: EntrySet;
    older: EntrySet;
  end;

  DrainEntry: record
    tag: BlockTag;
    block: StagingIndex;
    remaining: LineSet;
    kind: Kind;
    txid: Transaction;
    copy: CopyName;
  end;

  MediaLine: record
    valid: boolean;
    tag: BlockTag;
    line: LineIndex;
    commit: boolean;
    txid: Transaction;
    data: Version;
    copy: CopyName;
  end;

  ReadRequest: record
    valid: boolean;
    block: StagingIndex;
    line: LineIndex;
    tag: BlockTag;
    commit: boolean;
    txid: Transaction;
    copy: CopyName;
  end;

  StageTwo: record
    valid: boolean;
    store: StoreRef;
    outcome: Outcome;
    target: EntryIndex;
    logRow: EntrySet;
  end;

  Response: record
    valid: boolean;
    hold: boolean;
    txid: Transaction;
    store: StoreRef;
  end;

  StagingWrite: record
    valid: boolean;
    block: StagingIndex;
    line: LineIndex;
    data: Version;
  end;

  NextEntry: record
    valid: boolean;
    index: EntryIndex;
  end;

  NextBlock: record
    valid: boolean;
    index: StagingIndex;
  end;

  NextWord: record
    valid: boolean;
    row: WordRow;
  end;

  Incoming: record
    valid: boolean;
    store: StoreRef;
  end;

var
  store: array [Transaction] of array [StoreIndex] of Store;
  created: array [Transaction] of StoreCount;
  sent: SentCount;
  blocksUsed: BlockCount;
  preloaded: boolean;
  cacheLine: array [BlockTag] of array [LineIndex] of Version;
  awaiting: array [AwaitIndex] of StoreRef;
  awaitingCount: AwaitCount;
  media: array [BlockTag] of array [LineIndex] of Version;
  lastAccepted: array [BlockTag] of array [LineIndex] of Version;
  progress: boolean;
  logFirstHeld: boolean;

  fifo: array [FifoIndex] of StoreRef;
  fifoAhead: array [FifoIndex] of AheadCount;
  fifoCount: FifoCount;
  aheadLast: AheadCount;
  recent: array [RecentIndex] of RecentStore;
  offerStale: array [BlockTag] of array [LineIndex] of boolean;
  ready: boolean;
  stage2: StageTwo;
  response: Response;
  stagingWrite: StagingWrite;

  window: array [EntryIndex] of WindowEntry;
  generation: array [EntryIndex] of Generation;
  grantPrevious: EntrySet;
  nextEntry: NextEntry;

  staging: array [StagingIndex] of array [LineIndex] of Version;
  freeBlock: array [StagingIndex] of boolean;
  nextBlock: NextBlock;
  drain: array [DrainIndex] of DrainEntry;
  drainCount: DrainCount;
  readRequest: ReadRequest;
  macroOutput: MediaLine;
  buffer: array [BufferIndex] of MediaLine;
  bufferCount: BufferCount;

  commitPending: array [Transaction] of boolean;
  overflow: array [Transaction] of boolean;
  present: array [Transaction] of boolean;
  missRead: boolean;
  rows: array [Transaction] of TableRow;

  words: array [BankIndex] of array [WordRow] of Word;
  freeWord: array [BankIndex] of array [WordRow] of boolean;
  nextWord: array [BankIndex] of NextWord;
  rotation: BankIndex;
  jobs: array [JobIndex] of Job;
  jobCount: JobCount;
  walkPhase: WalkPhase;
  walkRow: EntrySet;
  walkRemaining: WordCount;
  walkAddress: WordAddress;
  walkData: Word;

-- reset

procedure EmptyRow(var row: TableRow);
begin
  undefine row;
  row.wordCount := 0;
  row.unpairedValid := false;
end;

procedure ClearWalk();
begin
  undefine walkPhase;
  undefine walkRow;
  undefine walkRemaining;
  undefine walkAddress;
  undefine walkData;
end;

procedure Reset();
begin
  for t: Transaction do
    for k: StoreIndex do
      undefine store[t][k];
      store[t][k].status := Unused;
      store[t][k].fate := Unaccepted;
    end;
    created[t] := 0;
    commitPending[t] := false;
    overflow[t] := false;
    present[t] := false;
    EmptyRow(rows[t]);
  end;
  sent := 0;
  blocksUsed := 0;
  preloaded := false;
  for b: BlockTag do
    for l: LineIndex do
      cacheLine[b][l] := 0;
      media[b][l] := 0;
      lastAccepted[b][l] := 0;
    end;
  end;
  undefine awaiting;
  awaitingCount := 0;
  progress := false;

  undefine fifo;
  undefine fifoAhead;
  fifoCount := 0;
  aheadLast := 0;
  for j: RecentIndex do
    undefine recent[j];
    recent[j].accepted := false;
  end;
  clear offerStale;
  ready := true;
  undefine stage2;
  stage2.valid := false;
  undefine response;
  response.valid := false;
  undefine stagingWrite;
  stagingWrite.valid := false;

  for i: EntryIndex do
    undefine window[i];
    window[i].valid := false;
    generation[i] := 0;
    grantPrevious[i] := false;
  end;
  undefine nextEntry;
  nextEntry.valid := false;

  undefine staging;
  for b: StagingIndex do
    freeBlock[b] := true;
  end;
  undefine nextBlock;
  nextBlock.valid := false;
  undefine drain;
  drainCount := 0;
  undefine readRequest;
  readRequest.valid := false;
  undefine macroOutput;
  macroOutput.valid := false;
  undefine buffer;
  bufferCount := 0;

  missRead := false;
  undefine words;
  for b: BankIndex do
    for r: WordRow do
      freeWord[b][r] := true;
    end;
    undefine nextWord[b];
    nextWord[b].valid := false;
  end;
  rotation := 0;
  undefine jobs;
  jobCount := 0;
  ClearWalk();
end;

-- record store at reset, full, and holding one chain while another transaction pairs,
-- each with LOG_FIRST free in every cycle or held at 1

ruleset held: boolean do
  startstate "record store empty"
  begin
    Reset();
    logFirstHeld := held;
  end;
end;

-- a preloaded word holds records of lines that were written before the run
procedure PreloadWord(t: Transaction; b: BankIndex; r: WordRow);
begin
  alias w: words[b][r] do
    w.first.entry := ENTRIES - 1;
    w.first.generation := GENERATIONS - 1;
    w.second := w.first;
    w.linkValid := rows[t].wordCount != 0;
    if w.linkValid then
      w.link := rows[t].lastWord;
    end;
  end;
  freeWord[b][r] := false;
  rows[t].lastWord.bank := b;
  rows[t].lastWord.row := r;
  rows[t].wordCount := rows[t].wordCount + 1;
  preloaded := true;
end;

ruleset held: boolean do
  startstate "record store full"
  begin
    Reset();
    logFirstHeld := held;
    PreloadWord(0, 0, 0);
    PreloadWord(0, 1, 0);
    PreloadWord(1, 0, 1);
    PreloadWord(1, 1, 1);
  end;
end;

ruleset held: boolean do
  startstate "walk meets append"
  begin
    Reset();
    logFirstHeld := held;
    PreloadWord(0, 0, 0);
    rows[1].unpairedValid := true;
    rows[1].unpaired.entry := ENTRIES - 1;
    rows[1].unpaired.generation := GENERATIONS - 1;
    preloaded := true;
  end;
end;

-- window lookups

function WindowMatch(b: BlockTag): EntryCount;
begin
  for i: EntryIndex do
    if window[i].valid & window[i].tag = b then
      return i;
    end;
  end;
  return ENTRIES;
end;

function DrainMatch(b: BlockTag): boolean;
begin
  for i: DrainIndex do
    if i < drainCount & drain[i].tag = b then
      return true;
    end;
  end;
  return false;
end;

function ValidCount(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for i: EntryIndex do
    if window[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeBlockCount(): StagingCount;
var count: StagingCount;
begin
  count := 0;
  for b: StagingIndex do
    if freeBlock[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

function IsReady(i: EntryIndex): boolean;
begin
  return forall j: EntryIndex do !window[i].dependencies[j] end;
end;

-- stage 2 as seen by this cycle

function StageTwoAllocates(): boolean;
begin
  return stage2.valid & stage2.outcome = Allocate;
end;

function StageTwoAccepts(): boolean;
begin
  return stage2.valid & stage2.outcome != Hold
         & !(stage2.outcome = Coalesce & grantPrevious[stage2.target]);
end;

function StageTwoEntry(): EntryIndex;
begin
  if stage2.outcome = Allocate then
    return nextEntry.index;
  end;
  return stage2.target;
end;

-- stage 2 writes every byte of a store that opens its line
function StageTwoOpens(): boolean;
begin
  return stage2.outcome = Allocate
         | !window[stage2.target].mask[store[stage2.store.txid][stage2.store.index].line];
end;

function KeptOut(i: EntryIndex): boolean;
begin
  return stage2.valid & stage2.outcome = Coalesce & stage2.target = i;
end;

function Candidate(i: EntryIndex): boolean;
begin
  return window[i].valid & window[i].eligible & IsReady(i) & !KeptOut(i)
         & drainCount < DRAIN_DEPTH;
end;

-- log-first term of the ECO revision, without LOG_FIRST
function LogWaiting(): boolean;
begin
  return exists i: EntryIndex do
           window[i].valid & window[i].kind = Log & !KeptOut(i) & window[i].eligibleEarlier
         end;
end;

-- wait is not kept. it grows with age, so only the oldest candidate's bit 5 can change
-- the grant, and a set bit gives the grant of LOG_FIRST = 0, so LOG_FIRST = 1 is
-- explored only where it masks the oldest candidate
function LogFirstMasks(): boolean;
begin
  return LogWaiting()
         & exists i: EntryIndex do
             Candidate(i) & window[i].kind != Log
             & !exists j: EntryIndex do Candidate(j) & window[i].older[j] end
           end;
end;

-- held at 1 with every wait below 32, so that no run reaches a quiet state by clearing
-- the bit or through the wait term
function LogFirstAllowed(logFirst: boolean): boolean;
begin
  if logFirstHeld then
    return logFirst = LogFirstMasks();
  end;
  return !logFirst | LogFirstMasks();
end;

-- stage 1 on the FIFO head

function MayCoalesce(kind: Kind; txid: Transaction; entryKind: Kind; entryTxid: Transaction): boolean;
begin
  return entryKind = kind & kind != Commit & (kind = Data | entryTxid = txid);
end;

function CommitInProgress(t: Transaction): boolean;
begin
  return commitPending[t]
         | (StageTwoAllocates() & store[stage2.store.txid][stage2.store.index].kind = Commit
            & stage2.store.txid = t);
end;

-- an accepted store to the line that has left stage 2 and that the store counts as
-- unanswered, where recent[0] is the newest and a store in stage 2 is nearer still
function StaleHit(ahead: AheadCount; b: BlockTag; l: LineIndex): boolean;
var nearest: AheadCount;
begin
  nearest := stage2.valid ? 2 : 1;
  return exists j: RecentIndex do
           recent[j].accepted & recent[j].block = b & recent[j].line = l & j + nearest <= ahead
         end;
end;

procedure StageOne(var outcome: Outcome; var target: EntryIndex;
                   var logRow: EntrySet; var stall: boolean);
var e: EntryCount;
var t: Transaction;
begin
  t := fifo[0].txid;
  alias s: store[t][fifo[0].index] do
    undefine target;
    e := WindowMatch(s.block);
    if CommitInProgress(t) | DrainMatch(s.block) then
      outcome := Hold;
    elsif e != ENTRIES then
      if MayCoalesce(s.kind, t, window[e].kind, window[e].txid) & !window[e].closed then
        outcome := Coalesce;
        target := e;
      else
        outcome := Hold;
      end;
    elsif StageTwoAllocates() & store[stage2.store.txid][stage2.store.index].block = s.block then
      alias other: store[stage2.store.txid][stage2.store.index] do
        if MayCoalesce(s.kind, t, other.kind, stage2.store.txid) then
          outcome := Coalesce;
          target := nextEntry.index;
        else
          outcome := Hold;
        end;
      end;
    else
      outcome := Allocate;
    end;

    -- stale-line hold, for a store that would open its line. An entry that stage 2
    -- allocates counts as one without the line.
    if outcome != Hold & StaleHit(fifoAhead[0], s.block, s.line)
       & (e = ENTRIES | !window[e].mask[s.line]) then
      outcome := Hold;
      undefine target;
    end;

    for i: EntryIndex do
      logRow[i] := window[i].valid & window[i].kind = Log & window[i].txid = t;
    end;
    if StageTwoAccepts() & store[stage2.store.txid][stage2.store.index].kind = Log
       & stage2.store.txid = t then
      logRow[StageTwoEntry()] := true;
    end;

    stall := !present[t];
    if outcome = Allocate then
      if ENTRIES - ValidCount() - (StageTwoAllocates() ? 1 : 0) <= 0 then
        stall := true;
      end;
      if FreeBlockCount() - (StageTwoAllocates() ? 1 : 0) <= 0 then
        stall := true;
      end;
      if s.kind = Commit
         & jobCount + ((StageTwoAllocates() & store[stage2.store.txid][stage2.store.index].kind = Commit) ? 1 : 0)
           >= WALK_DEPTH then
        stall := true;
      end;
    end;
  end;
end;

-- cache

function SeenStatus(t: Transaction; k: StoreIndex): CacheStatus;
begin
  if response.valid & response.store.txid = t & response.store.index = k then
    return response.hold ? Held : Done;
  end;
  return store[t][k].status;
end;

function Answered(t: Transaction; logsOnly: boolean): boolean;
begin
  for k: StoreIndex do
    if k < created[t] & SeenStatus(t, k) != Done & (!logsOnly | store[t][k].kind = Log) then
      return false;
    end;
  end;
  return true;
end;

-- blocks, and transactions when the record store starts empty, are taken in first-use
-- order, so no state is seen again under another naming
function MaySend(t: Transaction; kind: Kind; b: BlockTag): boolean;
begin
  if sent = STORES | created[t] = STORES_PER_TRANSACTION | b > blocksUsed
     | (!preloaded & t > 0 & created[t - 1] = 0) then
    return false;
  end;
  switch kind
  case Log:
    return true;
  case Data:
    return Answered(t, true);
  case Commit:
    return Answered(t, false);
  end;
end;

-- checks

-- once no store of a line is outstanding its versions start again from zero
procedure Settle(b: BlockTag; l: LineIndex);
begin
  for t: Transaction do
    for k: StoreIndex do
      alias s: store[t][k] do
        if k < created[t] & !(s.status = Done & s.fate = Written) & s.block = b & s.line = l then
          return;
        end;
      end;
    end;
  end;
  if WindowMatch(b) != ENTRIES | DrainMatch(b)
     | (readRequest.valid & readRequest.tag = b)
     | (macroOutput.valid & macroOutput.tag = b)
     | exists i: BufferIndex do i < bufferCount & buffer[i].tag = b end then
    return;
  end;
  if media[b][l] != lastAccepted[b][l] then
    error "settled line lacks its last accepted data";
  end;
  cacheLine[b][l] := 0;
  media[b][l] := 0;
  lastAccepted[b][l] := 0;
end;

procedure Retire(t: Transaction; k: StoreIndex);
var b: BlockTag;
var l: LineIndex;
begin
  if store[t][k].status = Done & store[t][k].fate = Written & !isundefined(store[t][k].kind) then
    b := store[t][k].block;
    l := store[t][k].line;
    undefine store[t][k].kind;
    undefine store[t][k].block;
    undefine store[t][k].line;
    undefine store[t][k].version;
    undefine store[t][k].stale;
    undefine store[t][k].before;
    undefine store[t][k].copy;
    Settle(b, l);
  end;
end;

procedure AcceptStore(r: StoreRef; copy: CopyName);
begin
  alias s: store[r.txid][r.index] do
    for k: StoreIndex do
      if store[r.txid][k].fate = Accepted & store[r.txid][k].kind = Commit then
        error "store accepted while its transaction commits";
      end;
    end;

    clear s.before;
    for t: Transaction do
      for k: StoreIndex do
        alias p: store[t][k] do
          if p.fate = Accepted
             & (p.block = s.block
                | (t = r.txid & s.kind = Data & p.kind = Log)
                | (t = r.txid & s.kind = Commit & p.kind != Commit)) then
            s.before[t][k] := true;
          end;
        end;
      end;
    end;

    s.fate := Accepted;
    s.copy := copy;
    lastAccepted[s.block][s.line] := s.version;
  end;
end;

procedure MarkStale(r: StoreRef; b: BlockTag; l: LineIndex);
begin
  alias p: store[r.txid][r.index] do
    if p.block = b & p.line = l then
      p.stale := true;
    end;
  end;
end;

procedure WriteMedia(line: MediaLine);
var newest: StoreCount;
var newestTxid: Transaction;
var found: boolean;
begin
  found := false;
  for t: Transaction do
    for k: StoreIndex do
      alias s: store[t][k] do
        if s.fate = Accepted & s.block = line.tag & s.line = line.line & s.copy = line.copy then
          for u: Transaction do
            for j: StoreIndex do
              if s.before[u][j] & store[u][j].fate = Accepted & store[u][j].copy != s.copy then
                switch s.kind
                case Data:
                  error "data line ahead of its log line (rule 1)";
                case Commit:
                  error "commit line ahead of a line of its transaction (rule 2)";
                else
                  error "stores to one block out of order (rule 3)";
                end;
              end;
            end;
          end;
          if !found
             | forall u: Transaction do
                 forall j: StoreIndex do
                   !(u = newestTxid & j = newest) | s.before[u][j]
                 end
               end then
            found := true;
            newest := k;
            newestTxid := t;
          end;
        end;
      end;
    end;
  end;

  if !found then
    error "media write of a line with no pending store";
  end;
  if store[newestTxid][newest].version != line.data then
    error "media data is not the last accepted store of the line";
  end;
  if line.commit then
    if !commitPending[line.txid] then
      error "commit write with no commit pending";
    end;
    commitPending[line.txid] := false;
  end;
  media[line.tag][line.line] := line.data;

  for t: Transaction do
    for k: StoreIndex do
      alias s: store[t][k] do
        if s.fate = Accepted & s.block = line.tag & s.line = line.line & s.copy = line.copy then
          s.fate := Written;
        end;
      end;
    end;
  end;
  for t: Transaction do
    for k: StoreIndex do
      if store[t][k].fate = Accepted then
        for u: Transaction do
          for j: StoreIndex do
            if store[u][j].fate = Written then
              store[t][k].before[u][j] := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- a generation that no record or copy names can start again from zero
function Named(e: EntryIndex): boolean;
begin
  for t: Transaction do
    if rows[t].unpairedValid & rows[t].unpaired.entry = e then
      return true;
    end;
    for k: StoreIndex do
      if store[t][k].fate = Accepted & store[t][k].copy.entry = e then
        return true;
      end;
    end;
  end;
  for b: BankIndex do
    for r: WordRow do
      if !freeWord[b][r] & (words[b][r].first.entry = e | words[b][r].second.entry = e) then
        return true;
      end;
    end;
  end;
  for i: JobIndex do
    if i < jobCount & jobs[i].unpairedValid & jobs[i].unpaired.entry = e then
      return true;
    end;
  end;
  if jobCount > 0 & walkPhase = Read & (walkData.first.entry = e | walkData.second.entry = e) then
    return true;
  end;
  for i: DrainIndex do
    if i < drainCount & drain[i].copy.entry = e then
      return true;
    end;
  end;
  for i: BufferIndex do
    if i < bufferCount & buffer[i].copy.entry = e then
      return true;
    end;
  end;
  return (readRequest.valid & readRequest.copy.entry = e)
         | (macroOutput.valid & macroOutput.copy.entry = e);
end;

-- one clock cycle

procedure Clock(incoming: Incoming; mediaReady: boolean; logFirst: boolean);
var first: boolean;
var pick: EntrySet;
var push: boolean;
var grant: EntrySet;
var accept: boolean;
var s2Entry: EntryIndex;
var s2Block: StagingIndex;
var s2Copy: CopyName;
var wordBankUsed: boolean;
var wordBank: BankIndex;
var appended: ChainRecord;
var snapshot: TableRow;
var walkBits: EntrySet;
var walkReadWanted: boolean;
var walkReadAddress: WordAddress;
var walkFinish: boolean;
var walkFree: boolean;
var walkFreeAddress: WordAddress;
var s1Outcome: Outcome;
var s1Target: EntryIndex;
var s1LogRow: EntrySet;
var s1Stall: boolean;
var s1Pop: boolean;
var drainIssue: boolean;
var issueLine: LineIndex;
var drainPop: boolean;
var handshake: boolean;
var allocatedEntry: EntrySet;
var allocatedBlock: array [StagingIndex] of boolean;
var takenWord: array [BankIndex] of array [WordRow] of boolean;
var freeBlockNow: array [StagingIndex] of boolean;
var freeWordNow: array [BankIndex] of array [WordRow] of boolean;
var validNow: EntrySet;
var logEligibleNow: EntrySet;
var head: StoreRef;
var nearest: AheadCount;
var relevant: AheadCount;
begin
  progress := incoming.valid & store[incoming.store.txid][incoming.store.index].status = Unused;

  -- response seen by the cache
  if response.valid then
    if awaitingCount = 0 then
      error "response with no store outstanding";
    end;
    head := awaiting[0];
    if response.txid != head.txid | response.store != head then
      error "response for another store";
    end;
    alias s: store[head.txid][head.index] do
      if s.status != Waiting then
        error "second response to one store";
      end;
      if response.hold then
        assert s.fate = Unaccepted "hold answered for an accepted store";
        s.status := Held;
      else
        assert s.fate != Unaccepted "accept answered for a store not taken";
        s.status := Done;
      end;
    end;
    for i: AwaitIndex do
      if i < awaitingCount - 1 then
        awaiting[i] := awaiting[i + 1];
      end;
    end;
    awaitingCount := awaitingCount - 1;
    undefine awaiting[awaitingCount];
    Retire(head.txid, head.index);
  end;

  -- cache transfer. A registered cache may have formed the store at the edge after the last
  -- transfer and held it on the port since, which leaves out every line accepted from the
  -- cycle of that transfer on.
  if incoming.valid then
    assert ready "store sent while ready is low";
    alias x: store[incoming.store.txid][incoming.store.index] do
      x.stale := offerStale[x.block][x.line];
      x.status := Waiting;
    end;
    clear offerStale;
    awaiting[awaitingCount] := incoming.store;
    awaitingCount := awaitingCount + 1;
  end;

  -- values of this cycle
  for i: EntryIndex do
    validNow[i] := window[i].valid;
    logEligibleNow[i] := window[i].valid & window[i].kind = Log & window[i].eligible;
    allocatedEntry[i] := false;
  end;
  for b: StagingIndex do
    freeBlockNow[b] := freeBlock[b];
    allocatedBlock[b] := false;
  end;
  for b: BankIndex do
    for r: WordRow do
      freeWordNow[b][r] := freeWord[b][r];
      takenWord[b][r] := false;
    end;
  end;

  -- select
  first := logFirst & LogWaiting();
  for i: EntryIndex do
    pick[i] := Candidate(i) & (window[i].kind = Log | !first);
    grant[i] := pick[i];
  end;
  for i: EntryIndex do
    if grant[i] & exists j: EntryIndex do grant[j] & window[i].older[j] end then
      grant[i] := false;
    end;
  end;
  push := exists i: EntryIndex do pick[i] end;
  if first then
    cover "log-first grants nothing while a candidate waits"
      !push & exists i: EntryIndex do Candidate(i) end;
    cover "log-first grants a log entry ahead of an older candidate"
      exists i: EntryIndex do
        grant[i] & exists j: EntryIndex do Candidate(j) & window[i].older[j] end
      end;
  end;

  -- stage 2 decision and record word request
  accept := StageTwoAccepts();
  wordBankUsed := false;
  if accept then
    alias s: store[stage2.store.txid][stage2.store.index] do
      if s.kind != Commit & !overflow[stage2.store.txid] & rows[stage2.store.txid].unpairedValid then
        for step: BankIndex do
          if !wordBankUsed & nextWord[(rotation + step) % BANKS].valid then
            wordBankUsed := true;
            wordBank := (rotation + step) % BANKS;
          end;
        end;
      end;
    end;
  end;

  -- walker
  clear walkBits;
  walkReadWanted := false;
  walkFinish := false;
  walkFree := false;
  if jobCount > 0 then
    alias job: jobs[0] do
      switch walkPhase
      case Start:
        clear walkRow;
        walkRemaining := job.wordCount;
        if job.unpairedValid & !job.releaseOnly then
          alias r: job.unpaired do
            walkBits[r.entry] := window[r.entry].valid & generation[r.entry] = r.generation
                                 & window[r.entry].kind != Commit;
          end;
        end;
        if job.wordCount = 0 then
          walkFinish := true;
        else
          walkReadWanted := true;
          walkReadAddress := job.lastWord;
        end;
      case Retry:
        walkReadWanted := true;
        walkReadAddress := walkAddress;
      case Read:
        if !job.releaseOnly then
          alias r: walkData.first do
            walkBits[r.entry] := walkBits[r.entry]
                                 | (window[r.entry].valid & generation[r.entry] = r.generation
                                    & window[r.entry].kind != Commit);
          end;
          alias r: walkData.second do
            walkBits[r.entry] := walkBits[r.entry]
                                 | (window[r.entry].valid & generation[r.entry] = r.generation
                                    & window[r.entry].kind != Commit);
          end;
        end;
        walkFree := true;
        walkFreeAddress := walkAddress;
        walkRemaining := walkRemaining - 1;
        if walkRemaining = 0 then
          walkFinish := true;
        else
          assert walkData.linkValid "chain ends before its word count";
          walkReadWanted := true;
          walkReadAddress := walkData.link;
        end;
      end;
    end;
  end;

  -- stage 1
  s1Pop := false;
  if fifoCount > 0 then
    StageOne(s1Outcome, s1Target, s1LogRow, s1Stall);
    s1Pop := !s1Stall;
  end;

  -- drain issue
  drainIssue := drainCount > 0
                & bufferCount + (readRequest.valid ? 1 : 0) + (macroOutput.valid ? 1 : 0) < BUFFER_DEPTH;
  drainPop := false;
  if drainIssue then
    for l: LineIndex do
      if drain[0].remaining[l] & (l = 0 | !exists m: LineIndex do m < l & drain[0].remaining[m] end) then
        issueLine := l;
      end;
    end;
    drainPop := forall l: LineIndex do l = issueLine | !drain[0].remaining[l] end;
  end;

  handshake := bufferCount > 0 & mediaReady;

  -- media port
  if handshake then
    WriteMedia(buffer[0]);
    progress := true;
    for i: BufferIndex do
      if i < bufferCount - 1 then
        buffer[i] := buffer[i + 1];
      end;
    end;
    bufferCount := bufferCount - 1;
    undefine buffer[bufferCount];
  end;

  -- staging read path
  if macroOutput.valid then
    buffer[bufferCount] := macroOutput;
    bufferCount := bufferCount + 1;
  end;
  undefine macroOutput;
  macroOutput.valid := false;
  if readRequest.valid then
    if stagingWrite.valid & stagingWrite.block = readRequest.block & stagingWrite.line = readRequest.line then
      error "staging line read in the cycle it is written";
    end;
    macroOutput.valid := true;
    macroOutput.tag := readRequest.tag;
    macroOutput.line := readRequest.line;
    macroOutput.commit := readRequest.commit;
    macroOutput.txid := readRequest.txid;
    macroOutput.copy := readRequest.copy;
    macroOutput.data := staging[readRequest.block][readRequest.line];
    undefine staging[readRequest.block][readRequest.line];
  end;
  undefine readRequest;
  readRequest.valid := false;
  if drainIssue then
    progress := true;
    alias d: drain[0] do
      readRequest.valid := true;
      readRequest.block := d.block;
      readRequest.line := issueLine;
      readRequest.tag := d.tag;
      readRequest.commit := d.kind = Commit;
      readRequest.txid := d.txid;
      readRequest.copy := d.copy;
      d.remaining[issueLine] := false;
    end;
    if drainPop then
      freeBlock[drain[0].block] := true;
      for i: DrainIndex do
        if i < drainCount - 1 then
          drain[i] := drain[i + 1];
        end;
      end;
      drainCount := drainCount - 1;
      undefine drain[drainCount];
    end;
  end;

  -- staging write
  if stagingWrite.valid then
    staging[stagingWrite.block][stagingWrite.line] := stagingWrite.data;
  end;
  undefine stagingWrite;
  stagingWrite.valid := false;

  -- grant
  if push & !exists g: EntryIndex do grant[g] end then
    error "drain push without a grant";
  end;
  for g: EntryIndex do
    if grant[g] then
      progress := true;
      alias w: window[g] do
        drain[drainCount].tag := w.tag;
        drain[drainCount].block := w.block;
        drain[drainCount].remaining := w.mask;
        drain[drainCount].kind := w.kind;
        drain[drainCount].txid := w.txid;
        drain[drainCount].copy.entry := g;
        drain[drainCount].copy.generation := generation[g];
        drainCount := drainCount + 1;
      end;
      undefine window[g];
      window[g].valid := false;
      for i: EntryIndex do
        if window[i].valid then
          window[i].dependencies[g] := false;
          window[i].older[g] := false;
        end;
      end;
    end;
  end;

  -- stage 2 effects and response
  undefine response;
  response.valid := false;
  if stage2.valid then
    alias r: stage2.store do
    alias s: store[r.txid][r.index] do
      response.valid := true;
      response.hold := !accept;
      response.txid := r.txid;
      response.store := r;

      for j: RecentIndex do
        if j < RECENT_DEPTH - 1 then
          recent[RECENT_DEPTH - 1 - j] := recent[RECENT_DEPTH - 2 - j];
        end;
      end;
      undefine recent[0];
      recent[0].accepted := accept;
      if accept then
        recent[0].block := s.block;
        recent[0].line := s.line;
      end;

      if accept then
        progress := true;
        s2Entry := StageTwoEntry();
        if stage2.outcome = Allocate then
          assert nextEntry.valid & nextBlock.valid "allocation without a free entry or block";
          s2Block := nextBlock.index;
          allocatedEntry[s2Entry] := true;
          allocatedBlock[s2Block] := true;
          freeBlock[s2Block] := false;
          undefine staging[s2Block];
          generation[s2Entry] := (generation[s2Entry] + 1) % GENERATIONS;
          alias w: window[s2Entry] do
            w.valid := true;
            w.tag := s.block;
            w.kind := s.kind;
            w.txid := r.txid;
            w.block := s2Block;
            clear w.mask;
            w.mask[s.line] := true;
            w.schedulable := s.kind != Commit;
            w.eligible := false;
            w.eligibleEarlier := false;
            w.fallen := false;
            w.closed := false;
            clear w.dependencies;
            if s.kind = Data then
              for j: EntryIndex do
                w.dependencies[j] := stage2.logRow[j] & validNow[j] & !grant[j];
              end;
            end;
            for j: EntryIndex do
              w.older[j] := validNow[j] & !grant[j];
            end;
          end;
          for j: EntryIndex do
            if window[j].valid & j != s2Entry then
              window[j].older[s2Entry] := false;
            end;
          end;
        else
          alias w: window[s2Entry] do
            assert w.valid "coalescing store found its entry gone";
            s2Block := w.block;
            w.mask[s.line] := true;
            if s.kind = Data then
              for j: EntryIndex do
                w.dependencies[j] := w.dependencies[j] | (stage2.logRow[j] & validNow[j] & !grant[j]);
              end;
            end;
          end;
        end;

        stagingWrite.valid := true;
        stagingWrite.block := s2Block;
        stagingWrite.line := s.line;
        stagingWrite.data := s.version;
        s2Copy.entry := s2Entry;
        s2Copy.generation := generation[s2Entry];
        AcceptStore(r, s2Copy);

        -- the stores sent up to this cycle and the next one offered show the line from
        -- before this store
        for i: FifoIndex do
          if i < fifoCount then
            MarkStale(fifo[i], s.block, s.line);
          end;
        end;
        if incoming.valid then
          MarkStale(incoming.store, s.block, s.line);
        end;
        offerStale[s.block][s.line] := true;

        -- record append
        if s.kind != Commit & !overflow[r.txid] then
          appended.entry := s2Entry;
          appended.generation := generation[s2Entry];
          alias row: rows[r.txid] do
            if !row.unpairedValid then
              row.unpairedValid := true;
              row.unpaired := appended;
            elsif wordBankUsed then
              assert freeWord[wordBank][nextWord[wordBank].row] "next word is not free";
              alias word: words[wordBank][nextWord[wordBank].row] do
                word.first := row.unpaired;
                word.second := appended;
                word.linkValid := row.wordCount != 0;
                if row.wordCount != 0 then
                  word.link := row.lastWord;
                end;
              end;
              takenWord[wordBank][nextWord[wordBank].row] := true;
              freeWord[wordBank][nextWord[wordBank].row] := false;
              rotation := (wordBank + 1) % BANKS;
              row.lastWord.bank := wordBank;
              row.lastWord.row := nextWord[wordBank].row;
              row.wordCount := row.wordCount + 1;
              row.unpairedValid := false;
              undefine row.unpaired;
            else
              overflow[r.txid] := true;
              row.unpairedValid := false;
              undefine row.unpaired;
            end;
          end;
        end;

        -- commit
        if s.kind = Commit then
          assert !commitPending[r.txid] "second commit taken while one is pending";
          commitPending[r.txid] := true;
          snapshot := rows[r.txid];
          EmptyRow(rows[r.txid]);
          alias w: window[s2Entry] do
            if overflow[r.txid] then
              w.schedulable := true;
              for j: EntryIndex do
                w.dependencies[j] := validNow[j] & !grant[j] & window[j].kind != Commit;
              end;
              overflow[r.txid] := false;
              if snapshot.wordCount > 0 then
                assert jobCount < WALK_DEPTH "walk queue overrun";
                jobs[jobCount].releaseOnly := true;
                jobs[jobCount].entry := s2Entry;
                jobs[jobCount].lastWord := snapshot.lastWord;
                jobs[jobCount].wordCount := snapshot.wordCount;
                jobs[jobCount].unpairedValid := false;
                jobCount := jobCount + 1;
              end;
            elsif snapshot.wordCount = 0 & !snapshot.unpairedValid then
              w.schedulable := true;
            else
              assert jobCount < WALK_DEPTH "walk queue overrun";
              jobs[jobCount].releaseOnly := false;
              jobs[jobCount].entry := s2Entry;
              jobs[jobCount].wordCount := snapshot.wordCount;
              if snapshot.wordCount > 0 then
                jobs[jobCount].lastWord := snapshot.lastWord;
              end;
              jobs[jobCount].unpairedValid := snapshot.unpairedValid;
              if snapshot.unpairedValid then
                jobs[jobCount].unpaired := snapshot.unpaired;
              end;
              jobCount := jobCount + 1;
            end;
          end;
        end;
      end;
      undefine s.stale;
    end;
    end;
  end;

  -- walker next state
  if jobCount > 0 & !isundefined(walkPhase) then
    alias job: jobs[0] do
      if walkFree then
        freeWord[walkFreeAddress.bank][walkFreeAddress.row] := true;
        undefine words[walkFreeAddress.bank][walkFreeAddress.row];
      end;
      if walkFinish then
        progress := true;
        if !job.releaseOnly then
          alias w: window[job.entry] do
            assert w.valid & w.kind = Commit & !w.schedulable "walk finished on a lost commit entry";
            for j: EntryIndex do
              w.dependencies[j] := (walkRow[j] | walkBits[j]) & !grant[j];
            end;
            w.schedulable := true;
          end;
        end;
        for i: JobIndex do
          if i < jobCount - 1 then
            jobs[i] := jobs[i + 1];
          end;
        end;
        jobCount := jobCount - 1;
        undefine jobs[jobCount];
        ClearWalk();
      else
        for j: EntryIndex do
          walkRow[j] := (walkRow[j] | walkBits[j]) & !grant[j];
        end;
        if walkReadWanted & !(wordBankUsed & wordBank = walkReadAddress.bank) then
          walkPhase := Read;
          walkAddress := walkReadAddress;
          walkData := words[walkReadAddress.bank][walkReadAddress.row];
        else
          walkPhase := Retry;
          walkAddress := walkReadAddress;
          undefine walkData;
        end;
      end;
    end;
  end;
  if jobCount > 0 & isundefined(walkPhase) then
    walkPhase := Start;
  end;

  -- stage 1 into stage 2
  undefine stage2;
  stage2.valid := false;
  if fifoCount > 0 then
    if s1Pop then
      stage2.valid := true;
      stage2.store := fifo[0];
      stage2.outcome := s1Outcome;
      if s1Outcome = Coalesce then
        stage2.target := s1Target;
      end;
      stage2.logRow := s1LogRow;
      for i: FifoIndex do
        if i < fifoCount - 1 then
          fifo[i] := fifo[i + 1];
          fifoAhead[i] := fifoAhead[i + 1];
        end;
      end;
      fifoCount := fifoCount - 1;
      undefine fifo[fifoCount];
      undefine fifoAhead[fifoCount];
      missRead := false;
    elsif !present[fifo[0].txid] then
      if missRead then
        progress := true;
        present[fifo[0].txid] := true;
        missRead := false;
      else
        missRead := true;
      end;
    end;
  end;

  -- intake, with the count of stores that the store may not have seen answered. They are
  -- the stores in the FIFO, stage 2 and the response register in the cycle after the store
  -- before it was sent.
  if incoming.valid then
    fifo[fifoCount] := incoming.store;
    fifoAhead[fifoCount] := aheadLast;
    fifoCount := fifoCount + 1;
    aheadLast := fifoCount + (stage2.valid ? 1 : 0) + (response.valid ? 1 : 0);
  end;
  ready := fifoCount < FIFO_DEPTH;

  -- elig_count != 0
  for i: EntryIndex do
    if logEligibleNow[i] & window[i].valid then
      window[i].eligibleEarlier := true;
    end;
  end;

  -- free lists
  grantPrevious := grant;
  nextEntry.valid := false;
  for i: EntryIndex do
    if !nextEntry.valid & !validNow[i] & !allocatedEntry[i] then
      nextEntry.valid := true;
      nextEntry.index := i;
    end;
  end;
  if !nextEntry.valid then
    undefine nextEntry.index;
  end;
  nextBlock.valid := false;
  for b: StagingIndex do
    if !nextBlock.valid & freeBlockNow[b] & !allocatedBlock[b] then
      nextBlock.valid := true;
      nextBlock.index := b;
    end;
  end;
  if !nextBlock.valid then
    undefine nextBlock.index;
  end;
  for b: BankIndex do
    nextWord[b].valid := false;
    for r: WordRow do
      if !nextWord[b].valid & freeWordNow[b][r] & !takenWord[b][r] then
        nextWord[b].valid := true;
        nextWord[b].row := r;
      end;
    end;
    if !nextWord[b].valid then
      undefine nextWord[b].row;
    end;
  end;

  -- settle lines that the media write finished
  for t: Transaction do
    for k: StoreIndex do
      Retire(t, k);
    end;
  end;
  for e: EntryIndex do
    if !window[e].valid & !Named(e) then
      generation[e] := 0;
    end;
  end;

  -- registers that the next cycle cannot read are cleared, so that states that differ
  -- only in them are merged
  if stage2.valid
     & (stage2.outcome = Hold | store[stage2.store.txid][stage2.store.index].kind != Data) then
    undefine stage2.logRow;
  end;
  for i: EntryIndex do
    if !(stage2.valid & stage2.outcome = Coalesce & stage2.target = i) then
      grantPrevious[i] := false;
    end;
  end;
  if !StageTwoAllocates() then
    undefine nextEntry;
    nextEntry.valid := false;
    undefine nextBlock;
    nextBlock.valid := false;
  end;
  if !stage2.valid | store[stage2.store.txid][stage2.store.index].kind = Commit then
    for b: BankIndex do
      undefine nextWord[b];
      nextWord[b].valid := false;
    end;
  end;

  -- a store that has left stage 2 matters only to the stores that count it as unanswered,
  -- those in the FIFO and the next one sent
  if sent = STORES
     & forall t: Transaction do
         forall k: StoreIndex do k >= created[t] | store[t][k].fate != Unaccepted end
       end then
    aheadLast := 0;
    clear offerStale;
  end;
  nearest := stage2.valid ? 1 : 0;
  for step: RecentIndex do
    for i: FifoIndex do
      if i < fifoCount & fifoAhead[i] > i + nearest then
        alias x: store[fifo[i].txid][fifo[i].index] do
        alias r: recent[fifoAhead[i] - i - nearest - 1] do
          if !r.accepted | r.block != x.block | r.line != x.line then
            fifoAhead[i] := fifoAhead[i] - 1;
          end;
        end;
        end;
      end;
    end;
    if aheadLast > fifoCount + nearest & !recent[aheadLast - fifoCount - nearest - 1].accepted then
      aheadLast := aheadLast - 1;
    end;
  end;
  relevant := 0;
  for i: FifoIndex do
    if i < fifoCount & fifoAhead[i] > i + nearest + relevant then
      relevant := fifoAhead[i] - i - nearest;
    end;
  end;
  if aheadLast > fifoCount + nearest + relevant then
    relevant := aheadLast - fifoCount - nearest;
  end;
  for j: RecentIndex do
    if j >= relevant then
      undefine recent[j];
      recent[j].accepted := false;
    end;
  end;
end;

-- cache choices

function NoStore(): Incoming;
var none: Incoming;
begin
  undefine none;
  none.valid := false;
  return none;
end;

-- LOG_FIRST as the select sees it, chosen afresh in every cycle

ruleset mediaReady: boolean; logFirst: boolean do
  rule "cycle, cache idle"
    (mediaReady | bufferCount > 0) & LogFirstAllowed(logFirst)
  ==>
  begin
    Clock(NoStore(), mediaReady, logFirst);
  end;
end;

ruleset t: Transaction; kind: Kind; b: BlockTag; l: LineIndex; mediaReady: boolean; logFirst: boolean do
  rule "cycle, cache sends store"
    ready & (mediaReady | bufferCount > 0) & MaySend(t, kind, b) & LogFirstAllowed(logFirst)
  ==>
  var incoming: Incoming;
  var k: StoreIndex;
  begin
    k := created[t];
    created[t] := created[t] + 1;
    sent := sent + 1;
    if b = blocksUsed then
      blocksUsed := blocksUsed + 1;
    end;
    cacheLine[b][l] := cacheLine[b][l] + 1;
    store[t][k].kind := kind;
    store[t][k].block := b;
    store[t][k].line := l;
    store[t][k].version := cacheLine[b][l];
    incoming.valid := true;
    incoming.store.txid := t;
    incoming.store.index := k;
    Clock(incoming, mediaReady, logFirst);
  end;
end;

ruleset t: Transaction; k: StoreIndex; mediaReady: boolean; logFirst: boolean do
  rule "cycle, cache sends held store again"
    ready & (mediaReady | bufferCount > 0) & SeenStatus(t, k) = Held & LogFirstAllowed(logFirst)
  ==>
  var incoming: Incoming;
  begin
    incoming.valid := true;
    incoming.store.txid := t;
    incoming.store.index := k;
    Clock(incoming, mediaReady, logFirst);
  end;
end;

-- flush delay, full mask and near-full window are not counted, so an entry may become
-- eligible in any cycle, and it stays eligible until granted
ruleset e: EntryIndex do
  rule "entry becomes eligible"
    window[e].valid & window[e].schedulable & !window[e].eligible
  ==>
  begin
    window[e].eligible := true;
    progress := true;
  end;
end;

-- a log entry that was eligible only while the window was near full can lose its
-- eligibility when the valid count falls, which the model allows once an allocation
ruleset e: EntryIndex do
  rule "log entry stops being eligible"
    window[e].valid & window[e].kind = Log & window[e].eligible & window[e].eligibleEarlier
    & !window[e].fallen
  ==>
  begin
    window[e].eligible := false;
    window[e].fallen := true;
  end;
end;

-- the four eligible cycles before closing are not counted either
ruleset e: EntryIndex do
  rule "entry closes"
    window[e].valid & window[e].eligible & !window[e].closed & window[e].kind != Commit
  ==>
  begin
    window[e].closed := true;
    progress := true;
  end;
end;

-- completion

function Quiet(): boolean;
begin
  if fifoCount > 0 | stage2.valid | response.valid | stagingWrite.valid | drainCount > 0
     | readRequest.valid | macroOutput.valid | bufferCount > 0 | jobCount > 0 then
    return false;
  end;
  for t: Transaction do
    for k: StoreIndex do
      if k < created[t] & (store[t][k].status != Done | store[t][k].fate != Written) then
        return false;
      end;
    end;
  end;
  return forall i: EntryIndex do !window[i].valid end;
end;

rule "start over"
  Quiet() & sent = STORES
==>
begin
  Reset();
end;

invariant "one pending copy of a block"
  forall b: BlockTag do
    (WindowMatch(b) = ENTRIES | !DrainMatch(b))
    & forall i: EntryIndex do
        forall j: EntryIndex do
          i = j | !window[i].valid | !window[j].valid | window[i].tag != window[j].tag
        end
      end
  end;

invariant "age order is a total order on valid entries"
  forall i: EntryIndex do
    forall j: EntryIndex do
      !window[i].valid | !window[j].valid
      | (i = j & !window[i].older[i])
      | (i != j & window[i].older[j] != window[j].older[i])
    end
  end;

invariant "dependency rows name only valid entries"
  forall i: EntryIndex do
    forall j: EntryIndex do
      !window[i].valid | !window[i].dependencies[j] | window[j].valid
    end
  end;

invariant "a store that opens its line carries every accepted store to the line"
  !StageTwoAccepts() | !StageTwoOpens() | !store[stage2.store.txid][stage2.store.index].stale;

invariant "log entries wait for nothing"
  forall i: EntryIndex do
    !window[i].valid | window[i].kind != Log | IsReady(i)
  end;

invariant "commit pending matches a commit in flight"
  forall t: Transaction do
    commitPending[t]
    = exists k: StoreIndex do
        k < created[t] & store[t][k].fate = Accepted & store[t][k].kind = Commit
      end
  end;

-- progress marks a step with an event that a run holds a bounded number of times (a new
-- store, an accept, a grant, a drain issue, a media write, a walk finish, a row install,
-- an entry becoming eligible or closing), so reaching progress or a quiet state from every
-- state means reaching a quiet state from every state, and the weaker form lets the
-- checker settle most states while it explores
liveness "every store is answered and written"
  progress | Quiet();

-- situations that the run must reach


cover "stage 1 coalesces into the entry that stage 2 allocates"
  fifoCount > 0 & present[fifo[0].txid] & StageTwoAllocates()
  & !CommitInProgress(fifo[0].txid)
  & store[stage2.store.txid][stage2.store.index].block = store[fifo[0].txid][fifo[0].index].block
  & MayCoalesce(store[fifo[0].txid][fifo[0].index].kind, fifo[0].txid,
                store[stage2.store.txid][stage2.store.index].kind, stage2.store.txid);

cover "stage 2 holds a store whose entry was granted"
  stage2.valid & stage2.outcome = Coalesce & grantPrevious[stage2.target];

cover "keep-out stops a grant"
  stage2.valid & stage2.outcome = Coalesce & window[stage2.target].valid
  & window[stage2.target].eligible & IsReady(stage2.target) & drainCount < DRAIN_DEPTH;

cover "log row takes the log in stage 2"
  fifoCount > 0 & StageTwoAccepts()
  & store[stage2.store.txid][stage2.store.index].kind = Log
  & stage2.store.txid = fifo[0].txid
  & store[fifo[0].txid][fifo[0].index].kind = Data;

cover "commit in stage 2 holds the next store of its transaction"
  fifoCount > 0 & !commitPending[fifo[0].txid] & CommitInProgress(fifo[0].txid);

cover "store held on a block in the drain queue"
  fifoCount > 0 & DrainMatch(store[fifo[0].txid][fifo[0].index].block);

cover "store held on a closed entry"
  fifoCount > 0
  & exists i: EntryIndex do
      window[i].valid & window[i].closed
      & window[i].tag = store[fifo[0].txid][fifo[0].index].block
      & MayCoalesce(store[fifo[0].txid][fifo[0].index].kind, fifo[0].txid, window[i].kind, window[i].txid)
    end;

cover "row cache miss"
  fifoCount > 0 & !present[fifo[0].txid] & missRead;

cover "commit waits for the walk queue"
  fifoCount > 0 & present[fifo[0].txid] & store[fifo[0].txid][fifo[0].index].kind = Commit
  & !CommitInProgress(fifo[0].txid) & jobCount > 0
  & WindowMatch(store[fifo[0].txid][fifo[0].index].block) = ENTRIES
  & !DrainMatch(store[fifo[0].txid][fifo[0].index].block);

cover "data row masked by a grant"
  stage2.valid & StageTwoAccepts() & store[stage2.store.txid][stage2.store.index].kind = Data
  & exists i: EntryIndex do stage2.logRow[i] & Candidate(i) end;

cover "walk finds the unpaired record"
  jobCount > 0 & walkPhase = Start & jobs[0].unpairedValid & !jobs[0].releaseOnly
  & window[jobs[0].unpaired.entry].valid
  & generation[jobs[0].unpaired.entry] = jobs[0].unpaired.generation;

cover "stage 1 holds a store that would open its line over older bytes"
  fifoCount > 0 & present[fifo[0].txid] & !CommitInProgress(fifo[0].txid)
  & WindowMatch(store[fifo[0].txid][fifo[0].index].block) = ENTRIES
  & !DrainMatch(store[fifo[0].txid][fifo[0].index].block)
  & StaleHit(fifoAhead[0], store[fifo[0].txid][fifo[0].index].block, store[fifo[0].txid][fifo[0].index].line);

cover "walker waits for a bank that stage 2 writes"
  jobCount > 0 & walkPhase = Retry;

cover "walker follows a link"
  jobCount > 0 & walkPhase = Read & walkRemaining > 1;

cover "transaction overflows"
  exists t: Transaction do overflow[t] end;

cover "overflowed commit releases its words"
  jobCount > 0 & jobs[0].releaseOnly;

cover "commit waits for a data entry"
  exists i: EntryIndex do
    exists j: EntryIndex do
      window[i].valid & window[i].kind = Commit & window[i].schedulable
      & window[i].dependencies[j] & window[j].kind = Data
    end
  end;

cover "new copy while the old copy is on its way to media"
  exists b: BlockTag do
    WindowMatch(b) != ENTRIES
    & ((readRequest.valid & readRequest.tag = b) | (macroOutput.valid & macroOutput.tag = b)
       | exists i: BufferIndex do i < bufferCount & buffer[i].tag = b end)
  end;

cover "drain queue full"
  drainCount = DRAIN_DEPTH;
