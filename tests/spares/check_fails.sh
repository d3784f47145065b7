#!/bin/sh
# usage: tests/spares/check_fails.sh [FINAL.def [SPARES.txt]]
# SPARE_USED names the list of spares that a metal-only change took, as the report reads it
set -uf

good_def=${1:-build/flow/final.def}
good_list=${2:-build/flow/spares.txt}
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

used=${SPARE_USED:-}

run_report() {
  if [ -n "$used" ]; then
    python3 "$here/report.py" --def "$1" --list "$2" --used "$used" >"$3" 2>&1
  else
    python3 "$here/report.py" --def "$1" --list "$2" >"$3" 2>&1
  fi
}

first_fail() {
  grep -m 1 "^FAIL" "$1" | cut -c 1-160
}

expect() {
  name=$1
  def=$2
  list=$3
  item=$4
  log=$work/$name.log
  if run_report "$def" "$list" "$log"; then
    echo "FAIL $name: the report passed"
    failed=$((failed + 1))
  elif grep -q "^FAIL $item:" "$log"; then
    echo "PASS $name: $(grep -m 1 "^FAIL $item:" "$log" | cut -c 1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: rejected for another reason: $(first_fail "$log")"
    failed=$((failed + 1))
  fi
  rm -f "$work/damaged.def"
}

# copy of the good DEF with components and pins changed as the environment says:
# GONE drops an instance and its pins, RESIZE and MASTER change a master, UNPLACE unplaces,
# DROP lists pin groups to cut from their nets, ADD puts pin groups on net NET
damage() {
  env -i PATH="$PATH" "$@" awk '
    BEGIN { drops = split(ENVIRON["DROP"], drop, ";") }
    function cut(line, group,   at) {
      at = index(line, group " ")
      if (!at) at = index(line, " " group)
      return at ? substr(line, 1, at - 1) substr(line, at + length(group) + 1) : line
    }
    /^COMPONENTS / { section = "components" }
    /^NETS / { section = "nets" }
    /^END (COMPONENTS|NETS)/ { section = "" }
    section == "components" && $1 == "-" {
      if ($2 == ENVIRON["GONE"]) next
      if ($2 == ENVIRON["RESIZE"]) sub(" " $3 " ", " " ENVIRON["MASTER"] " ")
      if ($2 == ENVIRON["UNPLACE"]) sub(/\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "+ UNPLACED")
    }
    section == "nets" && $1 != "NEW" && $1 != "+" {
      if (ENVIRON["GONE"] != "" && index($0, "( " ENVIRON["GONE"] " ")) gsub("\\( " ENVIRON["GONE"] " [^ ]+ \\) ?", "")
      for (i = 1; i <= drops; i++) if (drop[i] != "" && index($0, drop[i])) $0 = cut($0, drop[i])
      if ($1 == "-" && $2 == ENVIRON["NET"]) $0 = "    - " $2 " " ENVIRON["ADD"] substr($0, index($0, $2) + length($2))
    }
    { print }' "$good_def" >"$work/damaged.def"
}

if run_report "$good_def" "$good_list" "$work/good.log"; then
  echo "PASS good layout: $(grep -m 1 "spare cells in" "$work/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL good layout: $(first_fail "$work/good.log")"
  failed=$((failed + 1))
fi

# a two-input spare, its tie net, a function net and an inverter of the design with its input net
spare=$(awk '!/^#/ && $2 == "nand2" { print $4; exit }' "$good_list" 2>/dev/null)
if [ -z "$spare" ]; then
  echo "FAIL no nand2 spare in $good_list to damage"
  exit 1
fi
cluster=${spare%_nand2_*}
set -- $(awk -v spare="$spare" '
  /^COMPONENTS / { section = "components" }
  /^NETS / { section = "nets" }
  /^END / { section = "" }
  section == "components" && $3 == "sg13g2_inv_1" && $2 !~ /^spare_/ && inverter == "" { inverter = $2 }
  section == "nets" && $1 == "-" { net = $2; if (function_net == "" && net !~ /^spare_/) function_net = net }
  section == "nets" && index($0, "( " spare " A )") { tie = net }
  section == "nets" && inverter != "" && index($0, "( " inverter " A )") { inverter_net = net }
  END { print tie, function_net, inverter, inverter_net }' "$good_def")
if [ $# -ne 4 ]; then
  echo "FAIL cannot find the tie net of $spare, a function net and a design inverter in $good_def"
  exit 1
fi
tie=$1
function_net=$2
inverter=$3

damage GONE="$spare"
expect removed "$work/damaged.def" "$good_list" "spares present"

damage RESIZE="$spare" MASTER=sg13g2_nand2_2
expect resized "$work/damaged.def" "$good_list" "spare masters as listed"

damage UNPLACE="$spare"
expect unplaced "$work/damaged.def" "$good_list" "spares placed"

damage DROP="( $spare A )"
expect floating_input "$work/damaged.def" "$good_list" "spare inputs connected"

damage DROP="( $spare A )" NET="$function_net" ADD="( $spare A )"
expect input_on_function_net "$work/damaged.def" "$good_list" "spare inputs on spare tie nets"

damage NET="$function_net" ADD="( $spare Y )"
expect output_on_function_net "$work/damaged.def" "$good_list" "spare outputs open"

damage DROP="( $inverter A )" NET="$tie" ADD="( $inverter A )"
expect function_load_on_tie "$work/damaged.def" "$good_list" "spare tie nets load only spare inputs"

# the loads of the cluster's other tie nets joined onto one
moved=$(awk -v cluster="$cluster" -v tie="$tie" '
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets && $1 == "-" { net = $2; header = 1 }
  nets && header {
    for (i = 1; i <= NF && $i != "+" && $i != ";"; i++)
      if ($i == "(" && net != tie && net ~ "^" cluster "_(lo|hi)_[0-9]+$" && $(i + 2) !~ /^L_(LO|HI)$/)
        printf "( %s %s );", $(i + 1), $(i + 2)
    if (i <= NF) header = 0
  }' "$good_def")
damage DROP="$moved" NET="$tie" ADD="$(echo "$moved" | tr ';' ' ')"
expect overloaded_tie "$work/damaged.def" "$good_list" "tie nets within 8 loads"

awk '$2 != "nor2"' "$good_list" >"$work/no_nor2.txt"
expect kind_absent "$good_def" "$work/no_nor2.txt" "every kind listed"

grep -v '^ROW ' "$good_def" >"$work/damaged.def"
expect no_rows "$work/damaged.def" "$good_list" "DEF and cell library read"

awk '!done && !/^#/ && NF { sub(/ /, ""); done = 1 } { print }' "$good_list" >"$work/garbled.txt"
expect garbled_list "$good_def" "$work/garbled.txt" "list file read"

: >"$work/empty.txt"
expect empty_list "$good_def" "$work/empty.txt" "list file read"

expect missing_list "$good_def" "$work/missing.txt" "list file read"

# a used spare cut from its load, and a used list that names a cell of the design
if [ -n "$used" ]; then
  taken=$(awk '!/^#/ && NF { print $1; exit }' "$used")
  output=$(awk -v taken="$taken" '/^NETS / { nets = 1 } nets && (index($0, "( " taken " X )") || index($0, "( " taken " Y )")) {
    print (index($0, "( " taken " X )") ? "X" : "Y"); exit }' "$good_def")
  if [ -z "$taken" ] || [ -z "$output" ]; then
    echo "FAIL no used spare with a connected output in $used and $good_def"
    failed=$((failed + 1))
  else
    damage DROP="( $taken $output )"
    expect used_output_cut "$work/damaged.def" "$good_list" "used spares connected"
    real_used=$used
    echo "$inverter spare_000 inv sg13g2_inv_1" >"$work/used_design_cell.txt"
    used=$work/used_design_cell.txt
    expect used_design_cell "$good_def" "$good_list" "used list read"
    used=$real_used
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
