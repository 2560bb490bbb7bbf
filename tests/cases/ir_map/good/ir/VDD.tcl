fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "0.7"
