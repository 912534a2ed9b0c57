set file [open $::env(FLOW_CONFIG)]
set text [read $file]
close $file

# signals allowed onto M8
if {![regsub -line {^(export MAX_ROUTING_LAYER\s*=\s*)M7\s*$} $text {\1M8} text]} {
  error "fault: the flow configuration sets no MAX_ROUTING_LAYER of M7"
}
set path $::env(FAULT_DIR)/config_routing_layer.mk
set file [open $path w]
puts -nonewline $file $text
close $file
puts "fault: replaces FLOW_CONFIG=$path"
puts "fault: expects max_routing_layer"
