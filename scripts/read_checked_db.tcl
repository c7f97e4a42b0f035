# A database for the own checks, read with every way of failing turned into an error with its reason

proc read_checked_db {database} {
  if {![file readable $database]} {
    error "cannot read $database"
  }
  if {[catch {read_db $database} message]} {
    error "read_db $database: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$database holds no block"
  }
  return $block
}
