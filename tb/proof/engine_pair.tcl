# EQUAL START, EQUAL FROM THEN ON
# Every register starts equal in the two copies. Every compared signal but alpha and the tag
# valids must stay equal, and engine_miter bounds those two.
yosys add -input first_cycle 1 engine_pair
foreach name [yosys tee -q -s result.string select -list engine_pair/o:cmp_*] {
  set port [string range $name [string length engine_pair/] end]
  yosys add -assume $port -if first_cycle engine_pair
  if {$port ne "cmp_alpha" && $port ne "cmp_tag_valid"} {
    yosys add -assert $port engine_pair
  }
}
