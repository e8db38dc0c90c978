# Instances of one stage's database, by name and master

set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set out $::env(REPEATERS_OUT)
if {![file exists $build/$stage.odb]} { error "stage instances: no $build/$stage.odb" }
file mkdir $out

read_db $build/$stage.odb
set table [open $out/stage_$stage.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $table "[$inst getName]\t[[$inst getMaster] getName]"
}
close $table
puts "stage instances: [llength [[ord::get_db_block] getInsts]] in $stage"
