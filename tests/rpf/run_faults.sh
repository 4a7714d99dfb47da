#!/usr/bin/env bash
# ============================================================================
# run_faults.sh : the remote PHY fault benches against broken sources
# ============================================================================
# Each patch breaks the patched sources under build/eco/rpf in one way, and
# the bench of the configurations named beside it must then fail. The copy is
# made again from the committed patches before and after every case.
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=(
  "rpf_const0      fes_phy_rpf fes_top_rpf"
  "rpf_const1      fes_top_rpf"
  "crc_without_rpf fes_phy_rpf"
  "rpf_frame_lock  fes_phy_rpf"
  "rx_rpf_not_held fes_phy_rpf"
  "rx_rpf_crc_bad  fes_phy_rpf"
  "rx_rpf_no_reset fes_phy_rpf"
)

mkdir -p build/signoff
status=0
for entry in "${cases[@]}"; do
  read -r name configurations <<< "$entry"
  for configuration in $configurations; do
    make -s rpf-sources > /dev/null || exit 2
    patch -s -p1 -d build/eco/rpf < tests/rpf/faults/$name.patch || { echo "$name: patch does not apply"; exit 2; }
    out=build/signoff/fault_${name}_$configuration
    signoff run signoff/$configuration.toml --only bench -j 4 --out $out > $out.log 2>&1
    verdict=$(grep -E '^(PASS|FAIL|ERROR) +bench' $out.log | head -n 1)
    case $verdict in
      FAIL*) echo "caught  $name on $configuration: $verdict" ;;
      *)     echo "MISSED  $name on $configuration: ${verdict:-no bench verdict}"; status=1 ;;
    esac
  done
done
make -s rpf-sources > /dev/null
exit $status
