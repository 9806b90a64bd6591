# A miss whose key is listed in signoff/pending prints as open and does not
# fail the check. A listed key under which nothing fails is itself a miss,
# so no stale row stays in the list. The check sets misses to 0 first.
set pending_keys {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $stream
}
set open_keys {}

proc miss {message {key ""}} {
  global misses pending_keys open_keys
  if {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
    puts "OPEN $key: $message"
    lappend open_keys $key
    return
  }
  puts "MISS $message"
  incr misses
}

proc report_stale_keys {keys} {
  global misses pending_keys open_keys
  foreach key $keys {
    if {[lsearch -exact $pending_keys $key] >= 0 && [lsearch -exact $open_keys $key] < 0} {
      puts "MISS $key is listed in signoff/pending but nothing fails under it"
      incr misses
    }
  }
}
