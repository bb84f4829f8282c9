#!/bin/bash
# bench runs kept out of the default list: fixed seeds that miss, and the long runs
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/bench_long
jobs=${JOBS:-4}
mkdir -p "$out"

signoff run signoff/tsd_top.toml --only lock,design,bench --out "$out/build" > "$out/build.log" 2>&1
bench=$out/build/bench/obj/bench
if [ ! -x "$bench" ]; then
  echo "no bench binary in $out/build"
  exit 1
fi

runs=(
  "+test=silent"
  "+test=restart +seed=38"
  "+test=restart +seed=54"
  "+test=workload +seed=24"
  "+test=backpressure +stall_intervals=140"
  "+test=skew +silent_intervals=270"
  "+test=silent_pair"
  # held_group reaches its case only in a window of hold_bits set by the
  # seed's timing, so it cannot join the default list
  "+test=held_group"
  # stalled_joiner needs group 0 thirteen intervals behind group 1 from the
  # start, so it is a run of its own (62 us)
  "+test=stalled_joiner"
  # idle_joiner places a join in the cycle after the only active track's
  # drop by +join_bits, a window of one cycle, so it is a run of its own
  "+test=idle_joiner"
  # waiting tracks at a reload (review cases 16 and 18)
  "+test=reload_order"
  "+test=reload_order +by_lock_fall"
  "+test=stall_backlog"
  # a longer backlog, so the waiting tracks are 13 past their first confirmed
  # interval at the reload, which their banks still hold
  "+test=stall_backlog +lock_after=1.8 +low_after=11.5 +seed=1"
  "+test=stall_backlog +lock_after=1.8 +low_after=11.5 +seed=4"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.2 +seed=1"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.2 +seed=2"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.2 +seed=3"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.8 +seed=1"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.8 +seed=2"
  "+test=stall_backlog +lock_after=1.8 +low_after=12.8 +seed=3"
  # a candidate whose next mark has failed keeps its slot (review case 19)
  "+test=failed_candidate"
  # the default list is full, so current_reload runs here
  "+test=current_reload"
  # track 0 fourteen intervals ahead of the others, and leads on either side
  "+test=far_track"
  "+test=far_track +seed=1"
  "+test=far_track +seed=2"
  "+test=far_track +lead=10"
  "+test=far_track +lead=15"
  # every group locks at once, and track 14, 14 intervals ahead, confirms
  # first and alone, its first whole mark 100 bits after its lanes start
  "+test=far_track +far=14 +far_bits=100 +seed=1"
  "+test=far_track +far=14 +far_bits=100 +seed=2"
  "+test=far_track +far=14 +far_bits=100 +seed=3"
  "+test=far_track +far=14 +far_bits=100 +seed=4"
  "+test=far_track +far=14 +far_bits=100 +seed=5"
  "+test=far_track +far=14 +far_bits=100 +seed=6"
  # a track five intervals behind the others returns after a restart while
  # a track nine ahead of them has joined
  "+test=far_joiner +seed=1"
  "+test=far_joiner +seed=2"
  "+test=far_joiner +seed=3"
  "+test=far_joiner +seed=4"
  "+test=far_joiner +seed=5"
  "+test=far_joiner +seed=6"
  # a group that confirms during the load, one interval older than the group
  # that started it, 4 to 14 bits behind in phase (lag bits 10, 6, 12, 4, 4,
  # 14, 10 and 10 at these seeds)
  "+test=load_survey +seed=1"
  "+test=load_survey +seed=2"
  "+test=load_survey +seed=3"
  "+test=load_survey +seed=4"
  "+test=load_survey +seed=5"
  "+test=load_survey +seed=6"
  "+test=load_survey +seed=7"
  "+test=load_survey +seed=8"
  # more than 255 waiting discards, from 285 intervals of out_ready low (10 s),
  # and from 284, where the first codeword after the last event word has the
  # interval low bits that the formatter expects
  "+test=event_overflow"
  "+test=event_overflow +stall_intervals=284"
  # false grid from a copy of the resync field in the data, which lets
  # corrupted codewords leave unflagged (copies at bits 445, 123, 362, 465)
  "+test=data_copy"
  "+test=data_copy +copy_random +seed=3"
  "+test=data_copy +copy_random +seed=7"
  "+test=data_copy +copy_random +seed=11"
  # the same copy at bit 368 under noise of sigma 6, where misframed words
  # must leave flagged, and the same noise without the copy, where none is
  # misframed
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=1"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=2"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=3"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=4"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=5"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=6"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=7"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=8"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=9"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=10"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=11"
  "+test=data_copy +copy_bit=368 +sigma=6 +seed=12"
  # copies at bits 158 and 247 under the same noise, where a deferred true
  # candidate that a later check drops loses intervals (seeds 4, 10, 11
  # and 12 of each miss on commit cab8421, listed)
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=1"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=2"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=3"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=4"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=5"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=6"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=7"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=8"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=9"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=10"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=11"
  "+test=data_copy +copy_bit=158 +sigma=6 +seed=12"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=1"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=2"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=3"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=4"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=5"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=6"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=7"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=8"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=9"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=10"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=11"
  "+test=data_copy +copy_bit=247 +sigma=6 +seed=12"
  "+test=data_copy +no_copy +sigma=6 +seed=1"
  "+test=data_copy +no_copy +sigma=6 +seed=2"
  # copies of the resync field tied with the first mark after a restart, and
  # a copy on the true interval's bank row, push the restart past two resync
  # intervals
  "+test=tied_copies +seed=1"
  "+test=tied_copies +seed=10"
  "+test=tied_copies +seed=13"
  "+test=row_copies +seed=3"
  "+test=row_copies +seed=11"
  "+test=row_copies +seed=12"
  # a copy on the true bank row that opens ahead of mark k and guards its
  # row, and one that follows a strong bit error in interval k, must cost no
  # restart more than two resync intervals
  "+test=guard_copy +seed=1"
  "+test=guard_copy +seed=2"
  "+test=guard_copy +seed=3"
  "+test=guard_copy +seed=4"
  "+test=guard_copy +seed=5"
  "+test=guard_copy +seed=6"
  "+test=doubt_copy +seed=1"
  "+test=doubt_copy +seed=2"
  "+test=doubt_copy +seed=3"
  "+test=doubt_copy +seed=4"
  "+test=doubt_copy +seed=5"
  "+test=doubt_copy +seed=6"
  "+test=doubt_copy +seed=7"
  "+test=doubt_copy +seed=8"
  # a false mark off the codeword grid planted ahead of the true mark of a
  # restart, whose grid passes the windows from the true opening to the true
  # candidate's first word
  "+test=restart +seed=19"
  "+test=restart +seed=91"
  "+test=restart +seed=134"
  "+test=restart +seed=136"
  "+test=restart +seed=138"
  "+test=restart +seed=152"
  "+test=restart +seed=190"
  "+test=restart +seed=191"
)

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  prlimit --stack=1000000000 "$bench" $args +period_ns=7.518 > "$out/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    echo "PASS $args"
  else
    echo "FAIL $args"
  fi
}

export -f run_one
export bench out
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "{}"' | tee "$out/summary.txt"
! grep -q '^FAIL' "$out/summary.txt"
