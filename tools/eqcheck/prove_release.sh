#!/bin/bash
release_rtl=$(realpath $1)
rtl=$(realpath $2)
netlist=$(realpath $3)
out=$4
root=$(pwd)

fail() {
    echo "$1"
    exit 3
}

# REFERENCES
# The banks and SRAMs are boxes. The synthesized top has no scan chains yet, so no port is taken off.
reference() {
    gatesyn ref --top capstan_dru --lib $LIB_DIR/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
      --blackbox dru_bank --blackbox fakeram7_256x32 --blackbox fakeram7_64x256 \
      -o $2 --findings $2.findings \
      $1/dru_pkg.sv $1/capstan_dru.sv $root/sim/fakeram7_256x32.v $root/sim/fakeram7_64x256.v \
      -y $1 +libext+.sv > $2.log 2>&1 || { tail -20 $2.log; fail "no reference from $1"; }
    grep -v "^\(wire\|module\|file\|memory\|box\) " $2.findings | sed "s|^|$1: |" || true
}

mkdir -p $out/netlist/in $out/rtl/in
reference $release_rtl $out/netlist/in/ref.v
cp $out/netlist/in/ref.v $out/netlist/in/ref.v.boxes $out/rtl/in/
cp $netlist $out/netlist/in/net.v

# The candidate of the second proof holds Yosys's gate cells, and its x are taken as 0, which the reference's
# dont_care accepts.
reference $rtl $out/rtl/word.v
TMPDIR=/tmp yosys -q -p "read_verilog -lib $out/rtl/in/ref.v.boxes; read_verilog -icells $out/rtl/word.v;
  hierarchy -top capstan_dru; memory_map; techmap; setundef -zero; opt_clean;
  write_verilog -noexpr -noattr $out/rtl/in/rtl.v" > $out/rtl/yosys.log 2>&1 \
  || { tail -20 $out/rtl/yosys.log; fail "no gate form of $rtl"; }

# JOBS
liberty=""
for flavour in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        for lib in $LIB_DIR/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*; do
            liberty="$liberty'$lib',"
        done
    done
done
sed -e "s|@CANDIDATE@|net.v|; s|@FINE_CELLS@|false|" -e "s|@LIBERTY@|${liberty%,}|; s|@BUDGET@|$EQ_BUDGET_S|" \
  $root/tools/eqcheck/capstan_dru_release.yaml.in > $out/netlist/job.yaml
sed -e "s|@CANDIDATE@|rtl.v|; s|@FINE_CELLS@|both|" -e "s|@LIBERTY@|${liberty%,}|; s|@BUDGET@|$EQ_BUDGET_S|" \
  $root/tools/eqcheck/capstan_dru_release.yaml.in > $out/rtl/job.yaml

# PROOFS
# eqcheck refuses paths through links, so each job runs in the physical folder.
codes=""
for proof in netlist rtl; do
    code=0
    (cd -P $out/$proof && eqcheck --config job.yaml > eqcheck.out 2>&1) || code=$?
    echo "$proof: exit $code"
    grep -h "Verdict\|difference for\|diagnosis" $out/$proof/eqcheck.out | cut -c1-300
    codes="$codes$code"
done

# Both proofs have to agree. A mixed, undecided or refused outcome is neither a pass nor a caught fault.
case $codes in
    00) exit 0 ;;
    11) exit 1 ;;
    *) exit 2 ;;
esac
