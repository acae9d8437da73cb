read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster mauke_dct]
puts "abstract read: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
