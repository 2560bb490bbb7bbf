fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VSS"
set ::so::stem "VSS"
set ::so::volts "0.7"
