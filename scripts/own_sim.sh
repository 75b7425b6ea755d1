# Sourced by the own simulation scripts. Paths given as arguments may be
# relative to any folder, so they are made absolute before the script moves
# to the repository root.
arguments=()
for argument in "$@"; do
  if [ -e "$argument" ]; then
    argument=$(readlink -f "$argument")
  fi
  arguments+=("$argument")
done
set -- "${arguments[@]}"
self=$(readlink -f "$0")
cd "$(dirname "$self")/.."

platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
time_limit=${SIM_TIME_LIMIT:-600}
